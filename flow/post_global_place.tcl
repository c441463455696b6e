# Scan chains follow the global placement
source $::env(BFW_ROOT)/flow/scan_stitch.tcl

# Buffers from placement and scan join the supplies
global_connect

# Timing after global placement, which means little before repair unless the placement was timing driven
if {$::env(GPL_TIMING_DRIVEN)} {
  estimate_parasitics -placement
  set timing_report $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt
  source $::env(BFW_ROOT)/flow/timing_report.tcl
}
