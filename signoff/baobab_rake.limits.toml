kind = "block"
kit = "ihp-sg13g2"

# about 97,000 cells when the release 2.0 RTL is synthesized at four lanes; twice that here, and sign-off
# allows 1.5 times this setting
cells = 194000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.5
# a crossing's data settles within one core period
max_delay_ns = 8.68

# core clock, 115.2 MHz (30 times the chip rate)
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

# AHB-Lite fabric clock, asynchronous to the core
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# scan shift, both domains at 25 MHz
[[timing.clock]]
name = ["clk_core", "hclk"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# antenna samples, west edge
[[timing.port]]
name = ["ant_*"]
modes = ["func"]
input_ns = [0.0, 3.9]

# soft symbols to the decoder, east edge
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# AHB-Lite slave, north edge
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hrdata", "hresp"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
load_ff = 30.0

# scan chains, south edge
[[timing.port]]
name = ["scan_*"]
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# sustained soft-symbol rate of the full-load workload at four lanes: 24 users of four fingers at SF 64,
# 60 ksps each (360 ksps a lane)
[[goal]]
figure = "bench_soft_symbol_ksps"
min = 1440

# outline fixed at the release 3.0 RTL freeze: 2,784.00 um by 1,855.98 um, 3:2 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 5166950
max = 5167150
