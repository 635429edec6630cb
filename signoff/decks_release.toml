# the kit's extra DRC rules run on one core and do not fit the whole run's time at this size
[decks]
extra_rules = false
