# The tree builder spends skew on timing unless -max_skew bounds it, and repair moves cells, registers too,
# unless -skip_cell_moves stops it. Behind the tree a moved register leaves its clock leaf behind.
set tool_options [dict create \
  cts {-max_skew 0.15 -max_slew 0.2} \
  repair_setup {-skip_pin_swap -skip_cell_moves} \
  repair_hold {-skip_cell_moves} \
]

# Trunk nets keep to the two upper layers in detailed routing too; ways into pins may leave them.
proc hook_trunk_nets {nets} {
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  set_net_routing -layers Metal4-Metal5 [get_nets $names]
}

# The tree is sized before the trunk nets get their wide rule, so it is evened out again with the rule in place.
proc hook_clock_tree_built {} {
  repair_clock_tree -max_slew 0.2 -max_skew 0.15
}

# The router's check warns of metal inside a non-default rule's spacing (DRT-9801) but stores no marker for it.
proc hook_rule_spacing_places {log} {
  set places 0
  regexp {DRT-9801\] Metal lies inside the spacing of a non-default rule at (\d+) place} $log -> places
  return $places
}
