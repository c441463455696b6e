# SRAM clock pins leave the tree builder, which would balance them on a macro tree of their own
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clock_nets [list $inst [$pin getNet]]
  $pin disconnect
}
