# Timing of bfw_pair at one corner, flat or through the Liberty views of bfw
#
# sta -exit scripts/flat_timing.tcl, with FLAT_ROLE (flat or views), FLAT_CORNER (SS or FF), FLAT_TOP_NETLIST,
# FLAT_TOP_SPEF, FLAT_SDC, FLAT_LIBERTY, FLAT_REPORTS (a file prefix) and PLATFORM_DIR, and for the flat run
# FLAT_BLOCK_NETLIST and FLAT_BLOCK_SPEF.

proc fail {message} {
  puts "flat-timing: FAIL: $message"
  exit 1
}

foreach name {FLAT_ROLE FLAT_CORNER FLAT_REPORTS PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set role $::env(FLAT_ROLE)
set corner $::env(FLAT_CORNER)
switch $role {
  flat {set inputs {FLAT_BLOCK_NETLIST FLAT_BLOCK_SPEF}}
  views {set inputs {}}
  default {fail "FLAT_ROLE is '$role', not flat or views"}
}
foreach name [concat FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC FLAT_LIBERTY $inputs] {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}

# Corner libraries
suppress_msg 1010 1212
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
if {$role eq "views"} {
  read_liberty $::env(FLAT_LIBERTY)
}

# Netlists. In the flat run bfw comes from the block's own Verilog. The view is read after linking, where
# it replaces nothing, because the pair's SDC takes each copy's clock insertion from it for port budgets.
if {$role eq "flat"} {
  read_verilog $::env(FLAT_BLOCK_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design bfw_pair]} {
  fail "cannot link bfw_pair"
}
if {$role eq "flat"} {
  read_liberty $::env(FLAT_LIBERTY)
}
foreach copy {u_west u_east} {
  set cell [get_cells -quiet $copy]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "bfw"} {
    fail "no bfw instance $copy in bfw_pair"
  }
  if {[get_property $cell is_hierarchical] != ($role eq "flat")} {
    fail "$copy is [expr {$role eq "flat" ? "the Liberty cell" : "a netlist"}] in the $role run"
  }
}

# Parasitics. The top's SPEF goes first, so that each copy's port nets join the top's networks at the
# copy's pins. Read after the copies, it would replace those networks with the top's part alone.
read_spef $::env(FLAT_TOP_SPEF)
if {$role eq "flat"} {
  read_spef -path u_west $::env(FLAT_BLOCK_SPEF)
  read_spef -path u_east $::env(FLAT_BLOCK_SPEF)
}

# The pair's SDC counts port budgets from each copy's clock pin. In the flat netlist that is a
# hierarchical pin, and OpenSTA crashes on one given as -reference_pin, so the SDC gets the top's
# driver of the net into the copy instead. That misses the top's last wire into the copy (4 ps at SS
# in run r15). The copy's first buffer would count the copy's own wire to it twice (12 ps), because the
# view's insertion already holds it.
if {$role eq "flat"} {
  rename get_pins flat_get_pins
  proc get_pins {args} {
    set found {}
    foreach pin [flat_get_pins {*}$args] {
      set name [get_full_name $pin]
      if {[regexp {^u_(west|east)/h?clk$} $name]} {
        set net [get_nets -of_objects $pin]
        set drivers [flat_get_pins -of_objects $net -filter "direction == output && is_hierarchical == 0"]
        if {[llength $drivers] != 1} {
          fail "no single top driver on [get_full_name $net] into $name"
        }
        set pin [lindex $drivers 0]
        puts "flat-timing: budgets of $name count from [get_full_name $pin]"
      }
      lappend found $pin
    }
    return $found
  }
}

# Constraints after the tree
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  fail "reading $::env(FLAT_SDC): $message"
}
if {![info exists ::crossing_bound]} {
  fail "$::env(FLAT_SDC) sets no crossing_bound"
}
set pair_bound $::crossing_bound
if {$role eq "flat"} {
  rename get_pins {}
  rename flat_get_pins get_pins
}

# The pair's SDC bounds only its own crossing, rst_n into the copies' hclk synchronizers. The crossings
# inside the copies take the block's own bounds: one compute period, and no hold relation.
if {$role eq "flat"} {
  set crossing_bound [get_property [get_clocks clk] period]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
  # The bound from clk above would also replace the pair's own on rst_n (97.8 ps of setup at SS in run
  # r12), so that one is set again from the port, which takes precedence over a clock.
  set_max_delay $pair_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks hclk]
}
set_propagated_clock [all_clocks]

# The SRAM views are typical only. The block's SDC derates them by 10%, and the pair's cannot name them.
if {$role eq "flat"} {
  set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
}

# Nets that the parasitics miss
set reports $::env(FLAT_REPORTS)
report_parasitic_annotation -report_unannotated > ${reports}_annotation.rpt
set annotation [open ${reports}_annotation.rpt]
foreach line [split [read $annotation] "\n"] {
  if {[string match "Found *" $line]} {
    puts "flat-timing: $role $corner parasitics: [string range $line 6 end]"
  }
}
close $annotation

# Endpoints that nothing constrains
check_setup -verbose -unconstrained_endpoints > ${reports}_unconstrained.rpt
set unconstrained 0
set report [open ${reports}_unconstrained.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
  } elseif {$line ne "" && ![string match "  *" $line]} {
    fail "unexpected line in ${reports}_unconstrained.rpt: $line"
  }
}
close $report
puts "flat-timing: $role $corner unconstrained $unconstrained"

# Whole design
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set side [expr {$check eq "hold" ? "min" : "max"}]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
if {![string is double -strict $worst] || abs($worst) > 1e6} {
  fail "no constrained $check path"
}
puts [format "flat-timing: %s %s %s worst %.1f total %.1f" $role $corner $check $worst $total]

# Chain link between the copies. One -through is enough, since the west copy's chain outputs drive only
# the east copy's chain inputs, and two would both fall on the same wire in the flat netlist.
set link [list -through [get_pins u_west/chain_out_*]]
set paths [find_timing_paths {*}$link -path_delay $side -group_path_count 1 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  fail "no timed path across the chain link"
}
puts [format "flat-timing: %s %s %s link %.1f" $role $corner $check [get_property [lindex $paths 0] slack]]
set ends [list -path_delay $side -endpoint_path_count 1 -format end -digits 1]
set full [list -path_delay $side -format full_clock_expanded -fields {cap slew} -digits 1]
report_checks {*}$link {*}$ends -group_path_count 5 > ${reports}_link.rpt
report_checks {*}$link {*}$full > ${reports}_link_path.rpt
report_checks {*}$ends -group_path_count 10 > ${reports}_worst.rpt
report_checks {*}$full >> ${reports}_worst.rpt
