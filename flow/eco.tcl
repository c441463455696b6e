# Timing ECO on the routed block: extract, repair setup and hold with the extracted parasitics, then
# reroute only the nets that changed. Reads 5_route.odb and writes 5_4_eco.odb; 5_route.odb is left as
# detailed routing wrote it, so the stage can be redone from it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Parasitics of the routed wires, read for each corner (one read_spef serves only the first corner).
# The placement estimate goes first: the repairs use it for the nets they change.
define_process_corner -ext_model_index 0 X
proc eco_extract {spef} {
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
}

proc eco_report {label file} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators > $file
}

eco_extract $results/5_4_eco_before.spef
eco_report "before, extracted" $reports/5_4_eco_before_electrical.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {cap slew fanout} \
  -digits 1 > $reports/5_4_eco_before_setup.rpt

# Net terminals and cell places before the edits
proc net_state {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
  }
  return [lsort $terms]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_state $net]
}

# Only new and resized cells may move in legalisation.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -verbose
repair_timing -hold -hold_margin 5 -verbose
foreach inst $placed {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $placed {
  if {![catch {$inst getName}] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets whose cells moved, changed or were added lose their wires, so the router takes them afresh.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_state $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets to reroute"
global_route -end_incremental

set route_args [list -output_drc $reports/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco: nets left unrouted after detailed routing"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract $results/5_4_eco.spef
eco_report "after, extracted" $reports/5_4_eco_after_electrical.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {cap slew fanout} \
  -digits 1 > $reports/5_4_eco_after_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/5_4_eco_after_hold.rpt

orfs_write_db $results/5_4_eco.odb
file copy -force $results/5_route.sdc $results/5_4_eco.sdc
puts "eco: written $results/5_4_eco.odb ($touched nets rerouted)"
