# Pin places from flow/floorplan.py
source $::env(BFW_BUILD)/floorplan/pins.tcl
