# Launch advance and tie split on the ECO database of run signoff_third
#
# Reads that run's routed ECO database before its last Vt swaps
# (build/flow/eco2.odb) with round 2's SPEF (build/flow/eco2.spef) at SS,
# TT and FF, with clock wires estimated on M5 as the flow's ECO does.
# Runs the flow's launch advance (advance_launches, flow/eco_procs.tcl)
# with the skew window's lower end at the latest sink less 53 ps, and
# reports the slack at each corner, the core clock's sink window and the
# worst setup endpoints; then splits the slow tie nets (split_tie_nets)
# and lists the pins over 80 ps at SS. Changed nets carry placement
# estimates. Run from the repository root.

set flow_corners {SS TT FF}
source flow/setup.tcl
source flow/clock_nets.tcl
source flow/eco_procs.tcl
read_db $build_dir/eco2.odb
setup_design
read_flow_constraints
estimate_clock_wires
estimate_parasitics -placement
read_routed_parasitics $build_dir/eco2.spef
report_corners trial_before
set before [snapshot_cells]
set arrivals [late_arrivals core_clk SS]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "Core clock sinks at SS: %.1f to %.1f ps" [tcl::mathfunc::min {*}[dict values $arrivals]] $latest]
set changed [advance_launches core_clk [expr {$latest - 53.0}] 5.0 10.0 10.0]
puts "Clock nets changed: $changed"
report_corners trial_advanced
set arrivals [late_arrivals core_clk SS]
puts [format "Core clock sinks at SS: %.1f to %.1f ps" [tcl::mathfunc::min {*}[dict values $arrivals]] \
  [tcl::mathfunc::max {*}[dict values $arrivals]]]
report_checks -path_delay max -group_path_count 3 -format end -digits 1
set ties [split_tie_nets $data_slew_limit trial_tie]
legalize_changed $before
estimate_nets $ties
puts "Tie cells added: [llength $ties]"
report_check_types -max_slew -violators -max_count 100 -scenes SS
