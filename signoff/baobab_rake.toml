include = ["signoff/baobab_rake.limits.toml", "signoff/power_sources.toml", "signoff/decks_$decks.toml"]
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

# the idle run again with watchers on the unit clock gates, and the frame_slip run with one on the status bit's set
# and clear, which the bench itself may not bind into the design
[[extra_bench]]
top = "baobab_rake_tb"
files = ["tb/baobab_rake_tb.sv", "tb/clock_gate_watch.sv", "tb/frame_slip_watch.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=idle +gate_watch", "+test=frame_slip +slip_watch"]

# directed runs around a lane clock that stops while a finger waits for its slot or as it takes it, frame marks off
# the boundary with users running or converging, and core resets under the lanes' state write-back, the last with a
# watcher bound on the finger table macro
[[extra_bench]]
top = "rake_directed_tb"
files = ["tb/rake_directed_tb.sv", "tb/ftab_pin_watch.sv", "tb/acc_write_watch.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=rewrite", "+test=toggle", "+test=release", "+test=offmark", "+test=reset_write", "+test=markconv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# budgets of the ports in the mode where the specification gives none: the functional ports keep theirs while the
# chains shift, and the idle scan pins get a small one on their chain's clock in the functional mode
[[timing.port]]
name = ["ant_*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["sym_*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hrdata", "hresp"]
modes = ["scan_shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
load_ff = 30.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# clock-domain crossings of the bus handshake
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own two-flop synchronizer; the registers that drive the finger table macro, whose words survive a core reset, are cleared by ft_rst_n, which asserts at a clk_core edge, so an assertion never moves that memory's address, data or mask under its enables; the other memories hold samples and per-finger values that are written again before a result uses them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_q", "u_regs.ack_q", "u_rst_core.stage2_q", "u_rst_bus.stage2_q"]
reason = "handshake request and acknowledge, and each domain's reset state, pass through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.addr_q", "u_ahb.write_q", "u_ahb.wdata_q", "u_regs.rdata_q", "u_regs.err_q"]
reason = "transfer registers are loaded only while request and acknowledge are both low and read only after the synchronized handshake"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[0] tells SEQ from NONSEQ, and the slave serves both alike, so only htrans[1] is read"
