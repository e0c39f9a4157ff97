[decks]
extra_rules = true
