[decks]
extra_rules = false
