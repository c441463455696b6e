# Ports, derates and clock crossings of every mode, after the mode file has set its clocks and budgets

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load $chain_load [get_ports chain_out_*]
set_load 10 [get_ports {wt_data* wt_exp* wt_tag* wt_last wt_valid hrdata* hreadyout hresp irq scan_out*}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models are typical only, so their arcs carry 10% in place of the 5% above.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Chain, west in and east out
set_input_delay {*}$compute -max $chain_budget [get_ports chain_in_*]
set_input_delay {*}$compute -min 0 [get_ports chain_in_*]
set_output_delay {*}$compute -max $chain_budget [get_ports chain_out_*]
set_output_delay {*}$compute -min 0 [get_ports chain_out_*]

# Weight stream, south
set_input_delay {*}$compute -max $weight_budget [get_ports wt_ready]
set_input_delay {*}$compute -min 0 [get_ports wt_ready]
set_output_delay {*}$compute -max $weight_budget [get_ports {wt_data* wt_exp* wt_tag* wt_last wt_valid}]
set_output_delay {*}$compute -min 0 [get_ports {wt_data* wt_exp* wt_tag* wt_last wt_valid}]

# AHB-Lite slave, north
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_input_delay {*}$fabric -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Resets, timed as synchronous inputs of their own clock
set_input_delay {*}$compute -max $compute_half [get_ports rst_n]
set_input_delay {*}$compute -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max $fabric_half [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Scan, chains 0 to 7 on clk and chain 8 on hclk
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$compute -max $compute_half [get_ports {scan_en test_mode}]
set_input_delay {*}$compute -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$compute -max $compute_half $compute_scan_in
set_input_delay {*}$compute -min 0 $compute_scan_in
set_output_delay {*}$compute -max $compute_half $compute_scan_out
set_output_delay {*}$compute -min 0 $compute_scan_out
set_input_delay {*}$fabric -max $fabric_half [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max $fabric_half [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# Crossings between clk and hclk
set crossing_bound [get_property [get_clocks clk] period]
# clk and hclk are asynchronous. Every path between them is a synchronized request or acknowledge, or
# address, data and status held steady while the other side samples them, so each gets one compute period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The same crossings have no hold relation, because the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
