# Timing repair after the clock tree

set flow_corners {SS FF}
source flow/setup.tcl
source flow/hold.tcl

read_db $build_dir/cts_tree.odb
setup_design
read_flow_constraints
estimate_parasitics -placement

# Repair slew, capacitance and fanout
step "Repairing design"
repair_design

# Repair setup on the built tree
# With propagated clocks the core clock missed by 43 ps at 99 endpoints,
# the rotate processors' partial products again. The margin is kept small,
# and the hold padding below respects each endpoint's setup slack.
step "Repairing setup"
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 50

# Pad the short paths, then let the resizer finish hold
# The grade's derates leave about 100 ps of hold to find at SS on every
# short path between branches of the tree, which is more endpoints than
# the resizer can repair one at a time. The 16 ps margin covers the
# sign-off's reading of hold, which was 5 to 10 ps below the flow's, and
# leaves the 6 ps that flat chip timing takes from hold inside the block.
step "Padding hold paths"
pad_hold_paths 6
step "Repairing hold"
repair_timing -hold -hold_margin 16 -max_passes 20

# Repair slew again, because the hold buffers drive their loads slowly
# The slew repair resizes some hold buffers, which took up to 24 ps of
# hold from the SRAM data inputs, so hold is repaired once more after it.
step "Repairing slew after hold"
repair_design
repair_timing -hold -hold_margin 16 -max_passes 20
detailed_placement
check_placement -verbose

# Report and save
step "Reporting"
save_stage cts
estimate_parasitics -placement
report_stage cts
report_worst_slack -min -digits 3
report_tns -min -digits 3
