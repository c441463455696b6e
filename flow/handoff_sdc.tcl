# Hand-off SDC of one mode, with the routed block's clock arrival written as numbers
#
# HANDOFF_STEP=measure (openroad, one corner): HANDOFF_ODB, HANDOFF_SPEF, HANDOFF_MODE_SDC, HANDOFF_CORNER,
# HANDOFF_ARRIVAL and PLATFORM_DIR. HANDOFF_STEP=write (tclsh): HANDOFF_MODE_SDC, HANDOFF_ARRIVALS and
# HANDOFF_SDC. HANDOFF_STEP=load (sta, one corner): HANDOFF_NETLIST, HANDOFF_SDC, HANDOFF_CORNER and
# PLATFORM_DIR. Every step exits 1 on anything it cannot do.

proc fail {message} {
  puts "handoff-sdc: FAIL: $message"
  exit 1
}

proc need {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

proc read_text {path} {
  if {[catch {open $path} handle]} {
    fail "cannot read $path"
  }
  set text [read $handle]
  close $handle
  return $text
}

# Corner libraries, as the block's sign-off reads them
proc read_libraries {corner} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set libs [glob -nocomplain $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2\[12\]*.lib*]
  if {[llength $libs] != 15} {
    fail "expected 15 $corner libraries of three Vt flavours in $lib_dir, found [llength $libs]"
  }
  foreach lib [lsort $libs] {
    read_liberty $lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
  }
}

need HANDOFF_STEP

# Loading check: the written SDC against the final netlist, where any message after the marker line is a
# miss. The kit's own Liberty warnings come before it.
if {$::env(HANDOFF_STEP) eq "load"} {
  need {HANDOFF_NETLIST HANDOFF_SDC HANDOFF_CORNER PLATFORM_DIR}
  read_libraries $::env(HANDOFF_CORNER)
  read_verilog $::env(HANDOFF_NETLIST)
  if {![link_design bfw]} {
    fail "cannot link bfw from $::env(HANDOFF_NETLIST)"
  }
  set ::bfw_corner $::env(HANDOFF_CORNER)
  puts "handoff-sdc: reading $::env(HANDOFF_SDC) at $::env(HANDOFF_CORNER)"
  if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
    fail "reading $::env(HANDOFF_SDC): $message"
  }
  set_propagated_clock [all_clocks]

  check_setup -verbose -no_clock -unconstrained_endpoints -no_input_delay -multiple_clock -loops -generated_clocks
  puts "handoff-sdc: read [llength [all_clocks]] clocks, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs"
  exit 0
}

need HANDOFF_MODE_SDC
set mode_sdc $::env(HANDOFF_MODE_SDC)

if {$::env(HANDOFF_STEP) eq "measure"} {
  need {HANDOFF_ODB HANDOFF_SPEF HANDOFF_CORNER HANDOFF_ARRIVAL PLATFORM_DIR}
  set corner $::env(HANDOFF_CORNER)
  suppress_message STA 1212
  read_libraries $corner
  read_db $::env(HANDOFF_ODB)
  read_spef $::env(HANDOFF_SPEF)

  # The mode's own constraints, read after the tree as in sign-off, so that at_mean_arrival picks its register
  set ::clock_tree_built 1
  if {[catch {read_sdc $mode_sdc} message]} {
    fail "reading $mode_sdc: $message"
  }
  set_propagated_clock [all_clocks]

  set out [open $::env(HANDOFF_ARRIVAL) w]
  foreach clock {clk hclk} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
      fail "at_mean_arrival $clock gave '$words', not a reference pin: is the tree built?"
    }
    set pin [lindex $words 3]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set mean [mean_clock_arrival $clock]
    puts $out [format "%s %s %.1f %.1f %.1f %s" $clock $corner $early $late $mean [get_full_name $pin]]
    puts [format "handoff-sdc: %s %s %s: early %.1f ps, late %.1f ps at %s, mean of the registers %.1f ps" \
      [file tail $mode_sdc] $corner $clock $early $late [get_full_name $pin] $mean]
  }

  # Insertion and skew of clk at this corner, midway between early and late as the mean is, for the
  # integration notes. The SRAMs count for insertion, the registers alone for skew.
  set latest 0.0
  set earliest 1e9
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF* || ref_name =~ DFF* || ref_name =~ fakeram*"] \
                 -filter "name == CLK || name == clk"] {
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    set midpoint [expr {($early + $late) / 2.0}]
    set latest [expr {max($latest, $midpoint)}]
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set earliest [expr {min($earliest, $midpoint)}]
      incr count
    }
  }
  puts $out [format "clk_tree %s %.1f %.1f %d" $corner $latest [expr {$latest - $earliest}] $count]
  puts [format "handoff-sdc: %s clk insertion %.1f ps, register skew %.1f ps over %d registers" \
    $corner $latest [expr {$latest - $earliest}] $count]
  close $out
  exit 0
}

if {$::env(HANDOFF_STEP) ne "write"} {
  fail "HANDOFF_STEP is '$::env(HANDOFF_STEP)', not measure, write or load"
}
need {HANDOFF_ARRIVALS HANDOFF_SDC}

# Arrivals of every corner
set table ""
foreach path $::env(HANDOFF_ARRIVALS) {
  set found {}
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^(clk|hclk) (\w+) ([-0-9.]+) ([-0-9.]+) [-0-9.]+ \S+$} $line -> clock corner early late]} {
      dict set found $clock [list $early $late]
    }
  }
  if {[dict size $found] != 2} {
    fail "$path holds no clk and hclk arrival"
  }
  append table [format "  %s {clk {%s} hclk {%s}}\n" $corner [dict get $found clk] [dict get $found hclk]]
}
if {[llength [split [string trim $table] "\n"]] != 3} {
  fail "expected the arrivals of three corners in '$::env(HANDOFF_ARRIVALS)'"
}

# Mode file, up to the line that reads the interface file
set mode_text [read_text $mode_sdc]
if {![regexp -line {^source .*bfw_interface\.sdc\]?$} $mode_text source_line]} {
  fail "$mode_sdc does not source bfw_interface.sdc"
}
set interface_sdc [file join [file dirname $mode_sdc] bfw_interface.sdc]
set mode_text [string trimright [string map [list $source_line ""] $mode_text]]
regsub {^#[^\n]*\n} $mode_text "" mode_text

set arrival_text [string cat \
  "# Clock arrival of the routed block at the register nearest the mean, early and late, in ps. The block's\n" \
  "# own constraints count every port budget from that register, so these figures keep its port timing.\n" \
  "set bfw_arrival {\n" $table "}\n" \
  "if {!\[info exists ::bfw_corner\] && \[info exists ::env(SIGNOFF_CORNER)\]} {\n" \
  "  set ::bfw_corner \$::env(SIGNOFF_CORNER)\n" \
  "}\n" \
  "if {!\[info exists ::bfw_corner\] || !\[dict exists \$bfw_arrival \[string toupper \$::bfw_corner\]\]} {\n" \
  "  error \"bfw: set bfw_corner to SS, TT or FF before reading this file\"\n" \
  "}\n" \
  "lassign \[dict get \$bfw_arrival \[string toupper \$::bfw_corner\] clk\] compute_early compute_late\n" \
  "lassign \[dict get \$bfw_arrival \[string toupper \$::bfw_corner\] hclk\] fabric_early fabric_late\n"]

# Interface file with every port delay counted from those figures. OpenSTA takes the reference pin's
# late arrival for -max delays and its early arrival for -min, on outputs as on inputs.
set interface_text ""
foreach line [split [string trimright [read_text $interface_sdc]] "\n"] {
  if {[string match "source /opt/signoff/sdc.tcl" $line]} {
    append interface_text $arrival_text
    continue
  }
  if {[regexp {^set (compute|fabric) \[at_mean_arrival \w+\]$} $line]} continue
  if {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(compute|fabric) -(max|min) (\S+) (.+)$} $line -> \
         command group side budget target]} {
    set clock [dict get {compute clk fabric hclk} $group]
    set edge [dict get {max late min early} $side]
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    if {$budget ne "0"} {
      set delay "\[expr {$budget $sign \$${group}_$edge}\]"
    } elseif {$sign eq "+"} {
      set delay "\$${group}_$edge"
    } else {
      set delay "\[expr {-\$${group}_$edge}\]"
    }
    set line "$command -clock $clock -$side $delay $target"
  }
  append interface_text $line "\n"
}
if {[regexp {at_mean_arrival|/opt/signoff|\{\*\}\$(compute|fabric)} $interface_text leftover]} {
  fail "$interface_sdc still has '$leftover' after the rewrite"
}
if {![string match "*set bfw_arrival*" $interface_text]} {
  fail "$interface_sdc does not source /opt/signoff/sdc.tcl, so no arrival was put in"
}

set out [open $::env(HANDOFF_SDC) w]
regsub {^bfw_} [file rootname [file tail $mode_sdc]] "" mode
puts $out "# bfw, mode $mode, for use in the top: the block's own mode and interface files, with the clock"
puts $out "# arrival of the routed block in place of the sign-off helper"
puts $out $mode_text
puts $out ""
puts -nonewline $out $interface_text
close $out
puts "handoff-sdc: wrote $::env(HANDOFF_SDC)"
