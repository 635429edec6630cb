source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 8.68 [get_ports clk_core]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# scan pins are idle here: the enable and the mode select are held low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.030 [get_ports {hreadyout hresp hrdata[*]}]

# long-life set-up
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

# antenna samples, clk_core
set core_edge [at_mean_arrival clk_core]
set antenna_inputs [get_ports {ant_valid ant_frame ant_sample[*]}]
set_input_delay {*}$core_edge -max 3.9 $antenna_inputs
set_input_delay {*}$core_edge -min 0.0 $antenna_inputs

# soft symbols, clk_core
set symbol_outputs [get_ports {sym_valid sym_i[*] sym_q[*] sym_user[*] sym_symbol[*]}]
set_input_delay {*}$core_edge -max 3.5 [get_ports sym_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports sym_ready]
set_output_delay {*}$core_edge -max 3.5 $symbol_outputs
set_output_delay {*}$core_edge -min 0.0 $symbol_outputs

# AHB-Lite slave, hclk
set bus_edge [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$bus_edge -max 9.0 $bus_inputs
set_input_delay {*}$bus_edge -min 0.0 $bus_inputs
set_output_delay {*}$bus_edge -max 9.0 $bus_outputs
set_output_delay {*}$bus_edge -min 0.0 $bus_outputs

# scan chains, idle
# The chains are stitched through the scan data pins, which stay timed while the enable is low, so each chain gets a
# small budget on its own clock: chain 0 on hclk, chains 1 to 7 on clk_core.
set_input_delay {*}$bus_edge -max 2.0 [get_ports {scan_in[0]}]
set_input_delay {*}$bus_edge -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$bus_edge -max 2.0 [get_ports {scan_out[0]}]
set_output_delay {*}$bus_edge -min 0.0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 2.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 2.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out

# resets
# Both resets assert asynchronously and are released through their own synchronizer, so the port only needs a
# bound to the synchronizer's clear pins and no hold check.
set_max_delay -ignore_clock_latency 8.68 -from [get_ports {rst_core_n hresetn}]
set_false_path -hold -from [get_ports {rst_core_n hresetn}]

# clk_core and hclk crossings
# The bus handshake passes through two-flop synchronizers, and its held data registers are sampled only after the
# synchronized request, so each crossing needs one core period at most and no hold check.
set_max_delay -ignore_clock_latency 8.68 -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 8.68 -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
