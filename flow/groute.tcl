# Global routing

set flow_corners {SS FF}
source flow/setup.tcl
source flow/hold.tcl

read_db $build_dir/cts.odb
setup_design
read_flow_constraints

# Route signals on M2 to M7, and the clock trunks on M5 and M6
# The router gives the clock range to every clock net above the leaves,
# and the leaves take the signal range.
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2-M7 0.25

# Route
# Pin access is left to the detailed router, which finds it again anyway.
step "Global routing"
global_route -congestion_report_file $build_dir/reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute_initial

# Repair on global-route parasitics, and route the changes
step "Repairing design"
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/groute_congestion_design.rpt

# Pad hold again on global-route parasitics
# The global routes time the short paths differently from placement's
# estimate, which left 181 endpoints below 10 ps in the first global route.
# Each pass is its own incremental session, so that the next pass times
# the new cells on their routes. Padding inside a session did not crash
# the router, where padding between sessions did (signal 11 in
# GlobalRouter::addDirtyNet). The setup reserve is 100 ps here, against
# 150 ps after the tree, since the global routes time setup closer to the
# routed result.
step "Padding hold on global-route parasitics"
for {set pass 1} {$pass <= 2} {incr pass} {
  global_route -start_incremental
  pad_hold_paths 1 global_routing 100 groute_hold_pad_$pass
  global_route -end_incremental
}

# Repair slew after the hold buffers, then hold once more
step "Repairing slew after hold"
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -hold -hold_margin 16 -max_passes 20
detailed_placement
global_route -end_incremental

# Report on the full set of routes
step "Reporting"
check_placement -verbose
estimate_parasitics -global_routing
report_stage groute
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Route the clock again in a pass of its own
# The incremental passes above reroute moved clock nets on the signal
# layers. Here only the clock nets are routed, with the signal range at M2
# to M4 for the leaves and the clock range at M5 and M6 for the trunk,
# which the router gives to clock nets without register pins. The pass
# replaces the guides of these nets only.
step "Routing the clock"
source flow/clock_nets.tcl
lassign [clock_net_classes] trunk_nets leaf_nets mixed_nets
puts "Clock nets: [llength $trunk_nets] trunk, [llength $leaf_nets] leaf, [llength $mixed_nets] mixed"
if {[llength $mixed_nets] > 0} {
  error "Mixed clock nets: [join [lmap net [lrange $mixed_nets 0 4] {$net getName}] ", "]"
}
foreach net [concat $trunk_nets $leaf_nets] {
  grt::add_net_to_route $net
}
set_routing_layers -signal M2-M4 -clock M5-M6
global_route -verbose
set_routing_layers -signal M2-M7 -clock M5-M6

# Save
save_stage groute
