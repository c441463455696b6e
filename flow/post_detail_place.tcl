# Setup and hold repair on the legal placement, so the placed timing is read after repair
repair_timing_helper
detailed_placement
estimate_parasitics -placement

set timing_report $::env(REPORTS_DIR)/3_5_place_dp_timing.rpt
source $::env(BFW_ROOT)/flow/timing_report.tcl
