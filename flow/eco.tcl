# Timing ECO on the routed block: repair slew and capacitance, then setup and hold, with the extracted
# parasitics of flow/eco_extract.tcl, then reroute only the nets that changed. Reads 5_route.odb and
# writes 5_4_eco.odb; 5_route.odb is left as detailed routing wrote it, so the stage can be redone from
# it. Timing after the ECO is read in the final report, which extracts the new wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Parasitics of the routed wires from flow/eco_extract.tcl, read for each corner (one read_spef serves
# only the first corner). The placement estimate goes first, so that the SPEF replaces it on every net
# it names; nets that the repairs change are estimated from placement.
estimate_parasitics -placement
foreach scene [sta::scenes] {
  read_spef -corner $scene $results/5_4_eco_before.spef
}

proc eco_report {label file} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators > $file
}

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
# (by name: a removed cell's handle can come back as a new cell)
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
}

# On a routed database repair_timing estimates every net it changes from incremental global routes
# ('detailed_routing' source), and a database loaded after detailed routing lacks them where a pin has
# moved (RSZ-0074, then a crash in GlobalRouter::getPinGridPositions on a test block). Here the
# repairs run with the placement estimate for changed nets; the others keep their extracted
# parasitics, and every changed net is routed again below.
remove_fillers
rename design_is_routed eco_design_is_routed
proc design_is_routed {args} {
  return 0
}
est::set_parasitics_src placement
repair_design -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -verbose
repair_timing -hold -hold_margin 5 -verbose
rename design_is_routed {}
rename eco_design_is_routed design_is_routed
set locked {}
dict for {name master} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose cells moved, changed or were added lose their wires. Incremental global routing takes
# only the nets that change while it is open, so each such net is disconnected from one of its pins
# and connected again inside it; the router then gives them new guides.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_state $net]} continue
  lappend touched $net
}
# Detailed routing stopped on a pin of an untouched net beside a moved cell (net15989, a scan enable
# branch, DRT-1231, run r11): the new neighbours had taken the pin's access point. The signal nets of
# every cell in the same row within 0.5 um of a new, resized or moved cell are routed again too.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {int(0.5 * $dbu)}]
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set is_locked [dict create]
foreach inst $locked {
  dict set is_locked [$inst getName] 1
}
set in_touched [dict create]
foreach net $touched {
  dict set in_touched [$net getName] 1
}
set neighbour_nets 0
foreach inst [$block getInsts] {
  if {[dict exists $is_locked [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry nx0 nx1 neighbour
    if {$nx1 < $x0 || $nx0 > $x1} continue
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[dict exists $in_touched [$net getName]]} continue
      dict set in_touched [$net getName] 1
      lappend touched $net
      incr neighbour_nets
    }
  }
}
puts "eco: $neighbour_nets nets of neighbouring cells added"
set names {}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend names [$net getName]
}
puts "eco: [llength $touched] nets to reroute"
set_nets_to_route $names
global_route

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

orfs_write_db $results/5_4_eco.odb
file copy -force $results/5_route.sdc $results/5_4_eco.sdc
puts "eco: written $results/5_4_eco.odb ([llength $touched] nets rerouted)"
