# bfw scan shift mode
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 75 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Every flop shifts, so the scan enable is held high for the whole mode.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high while shifting, but it is left free here. Held at 1, it makes OpenSTA drop the
# kit's clock gates' rising arc, and every register behind a gate goes unclocked with the installed
# Liberty. Left free, every gate passes the clock, and test_mode is timed into the gates' SE pins.

set compute_half [expr {0.5 * [get_property [get_clocks clk] period]}]
set fabric_half [expr {0.5 * [get_property [get_clocks hclk] period]}]
set chain_budget $compute_half
set weight_budget $compute_half
set ahb_budget $fabric_half
set chain_load 10

source [file join [file dirname [info script]] bfw_interface.sdc]
