# Scan chains by global placement: 0 to 7 on clk, 8 on hclk

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set compute_chains 8
set band_height [expr {2.16 * $dbu}]

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The register or port behind a net, through buffers and inverters
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : ""}]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [[input_iterm $inst] getNet]
  }
  return ""
}

# Instance pins that a net reaches through buffers and inverters, and whether it reaches anything else
proc sinks_of {net} {
  set sinks {}
  set other 0
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} {
      set other 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $other]
}

# The clock port behind a register's clock pin, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    set net [expr {$clock_pin ne "NULL" ? [$clock_pin getNet] : [[input_iterm $gate] getNet]}]
  }
  return ""
}

# Scan flops by domain
set domains [dict create clk {} hclk {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root $inst]
  if {![dict exists $domains $root]} {
    utl::error FLW 711 "scan: [$inst getName] is clocked from '$root', neither clk nor hclk"
  }
  dict lappend domains $root $inst
  dict set domain_of [$inst getName] $root
}

# Synchronizer first stages: D from another domain or a port, QN only into one register's D. Each goes
# just ahead of its second stage, whose D it already drives, so that stage keeps a single load.
set follower [dict create]
set leads [dict create]
foreach root {clk hclk} {
  foreach inst [dict get $domains $root] {
    set source [source_of [[$inst findITerm D] getNet]]
    if {$source eq ""} continue
    if {![string match port:* $source]} {
      set source_name [$source getName]
      if {![dict exists $domain_of $source_name] || [dict get $domain_of $source_name] eq $root} continue
    }
    lassign [sinks_of [[$inst findITerm QN] getNet]] sinks other
    if {$other || [llength $sinks] != 1} continue
    set next [[lindex $sinks 0] getInst]
    if {[[lindex $sinks 0] getMTerm] ne [[$next getMaster] findMTerm D]} continue
    if {![dict exists $domain_of [$next getName]] || [dict get $domain_of [$next getName]] ne $root} continue
    dict set follower [$inst getName] $next
    dict set leads [$next getName] 1
  }
}
puts "scan: [dict size $follower] synchronizer first stages kept ahead of their second stage"

# Units to order: a lone flop, or a first stage with its second
proc unit_place {unit} {
  set box [[lindex $unit 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {units band_height downward} {
  set keyed {}
  foreach unit $units {
    lassign [unit_place $unit] x y
    set band [expr {int($y / $band_height)}]
    if {$downward} {
      set band [expr {-$band}]
    }
    lappend keyed [list $band [expr {($band % 2) ? -$x : $x}] $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc unit_size {unit} {
  return [llength $unit]
}

# Columns of equal length, each down its west half and back up its east half, so both ends are north
proc order_chains {units count band_height} {
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [unit_place $unit] 0] $unit]
  }
  set units {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend units [lindex $item 1]
  }
  set total 0
  foreach unit $units {
    incr total [unit_size $unit]
  }
  set chains {}
  set column {}
  set filled 0
  set chain_index 0
  foreach unit $units {
    lappend column $unit
    incr filled [unit_size $unit]
    if {$filled >= ($chain_index + 1) * $total / double($count) && $chain_index < $count - 1} {
      lappend chains $column
      set column {}
      incr chain_index
    }
  }
  lappend chains $column
  set ordered {}
  foreach column $chains {
    set half [expr {[llength $column] / 2}]
    set west [serpentine [lrange $column 0 [expr {$half - 1}]] $band_height 1]
    set east [serpentine [lrange $column $half end] $band_height 0]
    set flops {}
    foreach unit [concat $west $east] {
      lappend flops {*}$unit
    }
    lappend ordered $flops
  }
  return $ordered
}

proc units_of {flops follower leads} {
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $leads $name]} continue
    if {[dict exists $follower $name]} {
      lappend units [list $inst [dict get $follower $name]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

set chains [order_chains [units_of [dict get $domains clk] $follower $leads] $compute_chains $band_height]
lappend chains {*}[order_chains [units_of [dict get $domains hclk] $follower $leads] 1 $band_height]

# A port buffer beside its pin
proc port_buffer {block bterm name input_net output_net} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net on an output pin, made if the pin is open
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# A tie cell whose net has lost its last load goes, with the net
proc remove_unloaded_tie {net} {
  set driver [net_driver $net]
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    return
  }
  if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

# Stitch. SDFH has only QN, so every stage inverts the shifted data.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set flops [lindex $chains $index]
  set first [lindex $flops 0]
  set last [lindex $flops end]
  if {[dict exists $follower [$last getName]]} {
    utl::error FLW 712 "scan: chain $index would end on synchronizer stage [$last getName]"
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_in_net [odb::dbNet_create $block "scan_in_${index}_buffered"]
  port_buffer $block $scan_in "scan_in_${index}_buffer" [$scan_in getNet] $scan_in_net
  [$first findITerm SI] connect $scan_in_net

  set previous $first
  foreach inst [lrange $flops 1 end] {
    [$inst findITerm SI] connect [output_net $block $previous QN]
    set previous $inst
  }

  # The RTL ties scan_out low. Its buffer, or a new one, now carries the chain's last stage.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set scan_out_net [$scan_out getNet]
  set last_net [output_net $block $last QN]
  set driver [net_driver $scan_out_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [input_iterm [$driver getInst]]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $last_net
    if {$tie_net ne "NULL"} {
      remove_unloaded_tie $tie_net
    }
  } else {
    if {$driver ne ""} {
      set tie [$driver getInst]
      $driver disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    port_buffer $block $scan_out "scan_out_${index}_buffer" $last_net $scan_out_net
  }

  puts $report "chain $index [dict get $domain_of [$first getName]] [llength $flops]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  puts "scan: chain $index on [dict get $domain_of [$first getName]], [llength $flops] flops"
}
close $report
