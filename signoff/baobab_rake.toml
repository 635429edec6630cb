include = ["signoff/baobab_rake.limits.toml", "signoff/baobab_rake.common.toml", "signoff/power_sources.toml",
           "signoff/decks_$decks.toml"]
design = "design.json"
# a whole run takes most of an hour at this size
patience = 2

# the DRC rule set: "release" leaves out the kit's extra rules, "extra" runs them (-D decks=extra)
[vars]
decks = "release"

[files]
synth = "build/flow/synth/baobab_rake.v"
def = "build/flow/final/baobab_rake.def"
gds = "build/flow/final/baobab_rake.gds"

# the idle run again with watchers on the unit clock gates, which the bench itself may not bind into the design
[[extra_bench]]
top = "baobab_rake_tb"
files = ["tb/baobab_rake_tb.sv", "tb/clock_gate_watch.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=idle +gate_watch"]
