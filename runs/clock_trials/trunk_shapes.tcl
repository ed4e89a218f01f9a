# Trunk wire on M2 to M4 of two sequencer root nets

source flow/setup.tcl
read_db $build_dir/clock_routed.odb
set dbu 1000.0
set block [ord::get_db_block]
foreach name [list {clknet_0_u_solver\/u_sequencer\/g_operand\[1\].g_entry\[3\].write_clk} {clknet_0_u_solver\/u_sequencer\/g_param\[11\].write_clk}] {
  set net [$block findNet $name]
  puts "== $name"
  foreach it [$net getITerms] {
    set b [$it getBBox]
    set inst [$it getInst]
    puts [format "  pin %-50s %-22s %s (%.2f %.2f)" [$inst getName] [[$inst getMaster] getName] [[$it getMTerm] getName] [expr {[$b xMin]/$dbu}] [expr {[$b yMin]/$dbu}]]
  }
  set w [$net getWire]
  set path [odb::dbWirePath]
  set ps [odb::dbWirePathShape]
  set itr [odb::dbWirePathItr]
  $itr begin $w
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $ps]} {
      set shape [$ps cget -shape]
      if {[$shape isVia]} continue
      set l [[$shape getTechLayer] getName]
      if {$l in {M2 M3 M4}} {
        puts [format "  %s %.2f,%.2f - %.2f,%.2f len %.2f" $l [expr {[$shape xMin]/$dbu}] [expr {[$shape yMin]/$dbu}] [expr {[$shape xMax]/$dbu}] [expr {[$shape yMax]/$dbu}] [expr {[$shape getLength]/$dbu}]]
      }
    }
  }
}
