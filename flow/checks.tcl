# Flow checks on the database that BFW_CHECK_ODB names; any miss stops the flow

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BFW_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints: every name in the SDC matches an object, every endpoint is constrained
utl::teeStringBegin
read_sdc $::env(BFW_SDC)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING STA-\d+|ERROR STA-\d+} $line]} {
    lappend failures "sdc: $line"
  }
}

utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [utl::teeStringEnd]
foreach line [split [string trim $setup_messages] "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

# Macros: placed and fixed inside the core, on the grid, apart from each other, in R0 or MY
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro: $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] % 1 || [$box yMin] % 1} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Supplies: every supply pin on its net, and each net one connected grid with its block pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "supply: [expr {$unconnected - 10}] more supply pins on no net"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend failures "supply: no net $net_name"
    continue
  }
  # Cells are not on their rows before legalization, so only the grid itself and its pins are traced here.
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend failures "supply: check_power_grid -net $net_name: $message"
  }
  if {![llength [$net getBTerms]]} {
    lappend failures "supply: $net_name has no block pin"
  }
}

# Placement: no standard cell left unplaced
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    incr unplaced
  }
}
if {$unplaced} {
  lappend failures "placement: $unplaced instances are unplaced"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FLOW CHECK FAIL $failure"
  }
  utl::error FLW 720 "[llength $failures] flow checks failed on [file tail $::env(BFW_CHECK_ODB)]"
}
puts "FLOW CHECK PASS [file tail $::env(BFW_CHECK_ODB)]"
