# Global routes of the clock leaf nets that the detailed router took above M4
#
# Reads the final routed database of run signoff_third before finishing
# (build/flow/eco.odb), finds the clock leaf nets with wire above M4,
# destroys their wires and routes them globally again in a pass of their
# own, with the signal range at M2 to M4 and the clock range at M5 and M6
# as the flow's ECO does, or with both ranges at M2 to M4 when LEAF_CLOCK
# is M2-M4. It reports the layers of the new guides of those nets and
# saves build/flow/leaf_groute.odb. Run from the repository root.

source flow/setup.tcl
source flow/clock_nets.tcl
source flow/eco_procs.tcl
read_db $build_dir/eco.odb
setup_design
set block [ord::get_db_block]
set chosen {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
lassign [clock_net_classes] trunk leaf mixed
foreach net $leaf {
  set above 0
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] in {M5 M6 M7}} {
        incr above [$shape getLength]
      }
    }
  }
  if {$above > 0} {
    lappend chosen $net
  }
}
puts "Leaf nets with wire above M4: [llength $chosen]"
set clock_range [expr {[info exists ::env(LEAF_CLOCK)] ? $::env(LEAF_CLOCK) : "M5-M6"}]
set_routing_layers -signal M2-M7 -clock M5-M6
global_route -start_incremental
foreach net $chosen {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
foreach net $chosen {
  grt::add_net_to_route $net
}
set_routing_layers -signal M2-M4 -clock $clock_range
global_route -verbose
set_routing_layers -signal M2-M7 -clock M5-M6
set layers [dict create]
foreach net $chosen {
  foreach guide [$net getGuides] {
    dict incr layers [[$guide getLayer] getName]
  }
}
puts "Guide layers of those nets, clock range $clock_range: $layers"
write_db $build_dir/leaf_groute.odb
