# Signal route with the clock wires fixed

set flow_corners {SS FF}
source flow/setup.tcl
source flow/extract.tcl
source flow/clock_nets.tcl
source runs/clock_trials/wire_type.tcl

read_db $build_dir/clock_routed.odb
setup_design
read_flow_constraints

# Mark the routed clock nets' wires FIXED
# CLOCK_FIXED=all (the default) fixes every clock net, CLOCK_FIXED=trunk
# the trunk nets only, so that the leaf nets stay free to move.
set fixed_class [expr {[info exists ::env(CLOCK_FIXED)] ? $::env(CLOCK_FIXED) : "all"}]
lassign [clock_net_classes] trunk_nets leaf_nets mixed_nets
if {$fixed_class eq "all"} {
  set clock_nets [concat $trunk_nets $leaf_nets]
} elseif {$fixed_class eq "trunk"} {
  set clock_nets $trunk_nets
} else {
  error "CLOCK_FIXED must be all or trunk"
}
set faults 0
foreach net $clock_nets {
  set before [wire_signature $net]
  set_wire_type $net FIXED
  if {[wire_signature $net] ne $before} {
    incr faults
    puts "Wire changed in encoding: [$net getName]"
  }
}
if {$faults > 0} {
  error "$faults clock wires changed in encoding"
}
puts "Clock wires fixed: [llength $clock_nets]"

# Route the signals
step "Detailed routing with the clock wires fixed"
set_routing_layers -signal M2-M7 -clock M5-M6
detailed_route \
  -output_drc $build_dir/reports/droute_fixed_${fixed_class}_drc.rpt \
  -drc_report_iter_step 4 \
  -droute_end_iter 40 \
  -verbose 1

# Give the clock wires back to the router
foreach net $clock_nets {
  set_wire_type $net ROUTED
}
check_antennas -report_file $build_dir/reports/droute_fixed_${fixed_class}_antennas.rpt
if {![design_is_routed]} {
  error "Some nets are not routed"
}
step "Reporting"
save_stage routed
extract_routed
report_stage droute
report_worst_slack -min -digits 3
report_tns -min -digits 3
