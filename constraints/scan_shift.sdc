source /opt/signoff/sdc.tcl

# clocks
# both clocks shift at 25 MHz from their own ports
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode
# the enable selects the scan data pins, and the mode select opens every clock gate and takes resets from the ports
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.030 [get_ports {hreadyout hresp hrdata[*]}]

# long-life set-up
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

# scan chains
set core_edge [at_mean_arrival clk_core]
set bus_edge [at_mean_arrival hclk]
set core_scan_in [get_ports {scan_en scan_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 10.0 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 10.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$bus_edge -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$bus_edge -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$bus_edge -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$bus_edge -min 0.0 [get_ports {scan_out[0]}]

# functional ports
# Their registers shift too, and their data pins stay timed, so they keep the functional budgets.
set antenna_inputs [get_ports {ant_valid ant_frame ant_sample[*]}]
set_input_delay {*}$core_edge -max 3.9 $antenna_inputs
set_input_delay {*}$core_edge -min 0.0 $antenna_inputs
set symbol_outputs [get_ports {sym_valid sym_i[*] sym_q[*] sym_user[*] sym_symbol[*]}]
set_input_delay {*}$core_edge -max 3.5 [get_ports sym_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports sym_ready]
set_output_delay {*}$core_edge -max 3.5 $symbol_outputs
set_output_delay {*}$core_edge -min 0.0 $symbol_outputs
set bus_inputs [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$bus_edge -max 9.0 $bus_inputs
set_input_delay {*}$bus_edge -min 0.0 $bus_inputs
set_output_delay {*}$bus_edge -max 9.0 $bus_outputs
set_output_delay {*}$bus_edge -min 0.0 $bus_outputs

# resets
# In scan mode the ports clear every register directly. They are asynchronous to the tester's shift clocks, so they
# get a bound on their way to the clear pins and no hold check.
set_max_delay -ignore_clock_latency 8.68 -from [get_ports {rst_core_n hresetn}]
set_false_path -hold -from [get_ports {rst_core_n hresetn}]

# clk_core and hclk crossings
# The two shift clocks come from separate tester channels with no fixed phase, and chains never cross between them,
# so functional crossings keep the bound of the functional mode and no hold check.
set_max_delay -ignore_clock_latency 8.68 -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 8.68 -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
