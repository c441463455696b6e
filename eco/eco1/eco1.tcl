# ECO 1 on release 1.1's routed database: the changed cones of u_regs (edits.tcl from cone.py) go in,
# the gates that they leave without loads come out, and only the new cells are placed. Writes
# 5_4_eco_legal.odb and 5_4_eco_touched.txt for flow/eco_route.tcl, which routes the changed nets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_start.odb eco1_start.sdc

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Net terminals before the edits
proc net_state {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_state $net]
}

# Fill comes out so that new cells can take its sites, and goes back where they did not land.
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match "FILLER*" [$master getName]] ||
      [string match "DECAP*" [$master getName]]} {
    lappend fill [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}
foreach entry $fill {
  odb::dbInst_destroy [$block findInst [lindex $entry 0]]
}
puts "eco1: [llength $fill] fill cells taken out"

source $::env(ECO1_EDITS)
puts "eco1: [llength $::eco1_added] cells added, [llength $::eco1_endpoints] register inputs moved"

# Dead logic: gates whose outputs no longer reach a load, from the nets that the endpoints left
proc is_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
  }
  return 1
}
set removed {}
set queue {}
foreach entry $::eco1_endpoints {
  lappend queue [[lindex $entry 1] getName]
}
while {[llength $queue] > 0} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || ![is_dead $net]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![is_dead [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend inputs [$input getName]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    lappend queue {*}$inputs
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco1: [llength $removed] cells removed as dead"

# New cells start at the centre of their inputs' drivers and their output's loads, then legalize with
# every other cell locked.
set added_names [dict create]
foreach inst $::eco1_added {
  dict set added_names [$inst getName] 1
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $::eco1_added {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set output [$iterm isOutputSignal]
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        # An input counts its driver only, so that a net with many loads does not pull the cell away
        if {!$output && ![$other isOutputSignal]} continue
        if {[dict exists $added_names [$peer getName]] && [$peer getPlacementStatus] ne "PLACED"} continue
        lassign [$other getAvgXY] found x y
        if {!$found} {
          lassign [$peer getLocation] x y
        }
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} continue
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      }
    }
    if {$count == 0} {
      if {$pass == 2} {
        error "eco1: [$inst getName] connects to nothing placed"
      }
      continue
    }
    $inst setLocation [expr {int($sx / $count)}] [expr {int($sy / $count)}]
    $inst setPlacementStatus PLACED
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $added_names [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Timing of the changed register inputs: release 1.1's extraction for the nets that kept their wires
# (read for each corner, as one read_spef serves only the first), placement estimates for the rest
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach scene [sta::scenes] {
  read_spef -corner $scene $results/eco1_start.spef
}
set endpoints {}
foreach entry $::eco1_endpoints {
  set iterm [lindex $entry 0]
  lappend endpoints [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
report_checks -path_delay max -to $endpoints -group_path_count 3 -digits 1 > $reports/eco1_setup.rpt
report_checks -path_delay min -to $endpoints -group_path_count 3 -digits 1 > $reports/eco1_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Fill goes back on the sites that no new cell took.
set occupied {}
foreach inst $::eco1_added {
  set box [$inst getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set dropped {}
foreach entry $fill {
  lassign $entry name master location orient status
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  $cell setOrient $orient
  $cell setLocation {*}$location
  set box [$cell getBBox]
  set clash 0
  foreach other $occupied {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set clash 1
      break
    }
  }
  if {$clash} {
    odb::dbInst_destroy $cell
    lappend dropped [list $name $master]
    continue
  }
  $cell setPlacementStatus $status
  incr restored
}
global_connect
puts "eco1: $restored fill cells back in place, [llength $dropped] under new cells"

# Nets whose terminals changed are routed again; the rest keep their wires.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_state $net]} continue
  lappend touched $name
}
set handle [open $results/5_4_eco_touched.txt w]
puts $handle [join $touched "\n"]
close $handle

# The record of the change
set handle [open $reports/eco1_cells.txt w]
puts $handle "added [llength $::eco1_added]"
foreach inst $::eco1_added {
  lassign [$inst getLocation] x y
  puts $handle "  [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
puts $handle "removed [llength $removed]"
foreach entry $removed {
  puts $handle "  [join $entry]"
}
puts $handle "fill removed [llength $dropped]"
foreach entry $dropped {
  puts $handle "  [join $entry]"
}
puts $handle "nets rerouted [llength $touched]"
foreach name $touched {
  puts $handle "  $name"
}
close $handle

orfs_write_db $results/5_4_eco_legal.odb
file copy -force $results/eco1_start.sdc $results/5_route.sdc
puts "eco1: written $results/5_4_eco_legal.odb, [llength $touched] nets changed"
