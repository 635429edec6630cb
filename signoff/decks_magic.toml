# Magic's full DRC rules beside the kit's main ones, for a run of the drc check alone (-D decks=magic)
[decks]
extra_rules = false
magic = true
