# the kit's main and extra DRC rules, for a run of the drc check alone
[decks]
extra_rules = true
