read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

# signal routing over the cells, without the supply grid
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
