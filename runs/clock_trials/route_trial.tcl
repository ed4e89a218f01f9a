# Clock nets routed alone

source flow/setup.tcl
source flow/clock_nets.tcl
read_db build/flow/groute.odb
setup_design
set block [ord::get_db_block]

# Hold every other signal net out of the router
# A special net without wires and guides is left alone by the detailed
# router.
# TRUNK_ONLY=1 routes the trunk nets alone, on M5 and M6 only.
lassign [clock_net_classes] trunk_nets leaf_nets mixed_nets
set trunk_only [expr {[info exists ::env(TRUNK_ONLY)] && $::env(TRUNK_ONLY)}]
set routed_nets [expr {$trunk_only ? $trunk_nets : [concat $trunk_nets $leaf_nets]}]
set clock_nets [dict create]
foreach net $routed_nets {
  dict set clock_nets $net 1
}
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets $net]} {
    continue
  }
  $net clearGuides
  $net setSpecial
  incr held
}
puts "Clock nets: [dict size $clock_nets], other nets held: $held"

# Route on the flow's layers, or on the trunk's alone
if {$trunk_only} {
  set_routing_layers -signal M5-M6 -clock M5-M6
} else {
  set_routing_layers -signal M2-M7 -clock M5-M6
}
detailed_route -droute_end_iter 20 -verbose 1 -output_drc $::env(OUT)/clock_route_drc.rpt

# Save for the clock layer report
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net clearSpecial
  }
}
write_db $::env(OUT)/clock_routed.odb
