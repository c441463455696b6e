# bfw placement settings

# The place stage drops FOOTPRINT_TCL and runs place_pins, so the pins are put back before global placement.
export PRE_GLOBAL_PLACE_TCL = $(BFW_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(BFW_ROOT)/flow/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(BFW_ROOT)/flow/post_detail_place.tcl
export PLACE_DENSITY ?= 0.62
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1

# Repair, here and after the tree
export HOLD_SLACK_MARGIN ?= 20
export SETUP_SLACK_MARGIN ?= 0
export TNS_END_PERCENT ?= 100
