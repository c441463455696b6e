# Every flop becomes its scan twin with SE on scan_en; SI waits for flow/scan_stitch.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# OpenROAD's scan_replace fails on ASAP7, and swapMaster refuses a master with more pins, so each flop
# is rebuilt under its own name. DFFHQNx* and SDFHx* share D, CLK and QN.
proc replace_flop {block inst twin scan_enable} {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
}

set swapped 0
set unscannable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge drive flavor]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
      lappend unscannable "[$inst getName] ($master)"
      continue
    }
    replace_flop $block $inst $twin $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend unscannable "[$inst getName] ($master)"
  }
}

puts "scan: $swapped flops replaced by their scan twins"
if {[llength $unscannable]} {
  utl::error FLW 1 "scan: [llength $unscannable] sequential cells have no scan twin: [lrange $unscannable 0 9]"
}
