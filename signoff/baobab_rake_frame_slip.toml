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
files = ["build/eco/src/tb/baobab_rake_tb.sv", "build/eco/src/tb/clock_gate_watch.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=idle +gate_watch"]
