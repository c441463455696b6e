# Scan flops in place of plain flops, before placement sizes the rows
source $::env(BFW_ROOT)/flow/scan_replace.tcl
