read_db $::env(FINAL_ODB)

# Every layer that the block uses is blocked whole. The pins are cut out of it afterwards, because this
# writer leaves the blockage over them.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUTPUT)
