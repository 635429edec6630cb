include = ["signoff/baobab_rake.limits.toml", "signoff/baobab_rake.common.toml", "signoff/power_sources.toml",
           "signoff/decks_$decks.toml"]
# the patched copy's RTL and bench, which make writes with the patched sources
design = "build/eco/design.json"
patience = 2

[vars]
decks = "release"

# the patched RTL synthesized again, and the base layout with the layout patch
[files]
synth = "build/eco/synth/baobab_rake.v"
def = "build/eco/final/baobab_rake.def"
gds = "build/eco/final/baobab_rake.gds"

[[extra_bench]]
top = "baobab_rake_tb"
files = ["build/eco/src/tb/baobab_rake_tb.sv", "build/eco/src/tb/clock_gate_watch.sv",
         "build/eco/src/tb/frame_slip_watch.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=idle +gate_watch", "+test=frame_slip +slip_watch"]

# a metal-only change: the rebuilt release 1.2 layout is the start, and only Metal1 to Metal5 and Via1 to Via4 may
# differ
[frozen]
start = "build/flow/final/baobab_rake.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets of eco/rerouted.txt: the patch's own and the neighbours that the router moved beside them; make
# eco-rerouted holds the layout to that list
[[goal]]
figure = "nets_rerouted"
max = 341
