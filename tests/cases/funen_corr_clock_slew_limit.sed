s/-clock_path [0-9.]*/-clock_path 0.05/
