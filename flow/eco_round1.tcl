# Routed ECO, first round edits: port buffers, data slew and clock drivers

set flow_corners {SS TT FF}
source flow/setup.tcl
source flow/clock_nets.tcl
source flow/eco_procs.tcl

read_db $build_dir/routed.odb
setup_design
read_flow_constraints
estimate_clock_wires
set block [ord::get_db_block]

# Annotate every corner with the routed parasitics
# Placement estimates go in first and the SPEF overwrites them, so that
# only the nets that an edit changes or creates carry estimates.
step "Reading the routed parasitics"
estimate_parasitics -placement
read_routed_parasitics $build_dir/extracted.spef
report_corners eco1_before
report_slew_counts eco1_before

# Record the placement and connections before any edit
set before [snapshot_cells]
set_routing_layers -signal M2-M7 -clock M5-M6
global_route -start_incremental

# Move each output port's buffer that is still far from its pin beside it
# Placement already puts these buffers at their pins, and legalization or
# repair can leave one away from it. Beside the pin the buffer drives the
# pin alone, and repair_design can buffer the long wire at its input.
step "Moving the output port buffers"
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set moved {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers [[$bterm getNet] getITerms]
  if {[llength $drivers] != 1} {
    continue
  }
  set buffer [[lindex $drivers 0] getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$buffer getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) < 20 * $dbu} {
    continue
  }
  $buffer setLocation $x $y
  lappend moved $buffer
}
puts "Output port buffers moved to their pins: [llength $moved]"
legalize_changed $before
estimate_nets $moved

# Repair data net slew and capacitance, with 10% margins for the change
# from estimated to extracted wires
step "Repairing data net slew and capacitance"
repair_design -slew_margin 10 -cap_margin 10
legalize_and_estimate $before

# Give the distant loads of slow tie nets tie cells of their own
step "Splitting slow tie nets"
set ties [split_tie_nets $data_slew_limit eco1_tie]
legalize_changed $before
estimate_nets $ties
puts "Tie cells added: [llength $ties]"

# Delay the core clock's early gated groups as a whole
# The skew limit is 55.5 ps, so with the latest sinks trimmed to 394 ps
# below, the earliest must come after about 340 ps. Run clock_trials
# measured this step with the chain trim on the database of run
# release_1_0: the two rotate processors' top gates and two basis
# half-word gates got a buffer each, and the window went from 325.1 to
# 408.7 ps to 346.9 to 396.7 ps (skew 49.8 ps) with setup at SS unchanged
# on those parasitics; hold at SS fell from 17.6 to 3.5 ps, which round 2
# pads. It runs through the resizer, ahead of the cell removals below.
step "Delaying the core clock's early gated groups"
set delayed [delay_early_gates core_clk 340 394 BUFx12f_ASAP7_75t_SL 17.0]
legalize_and_estimate $before
puts "Clock gates delayed: [llength $delayed]"
report_corners eco1_gates

# Trim the core clock's delay chains toward 347 to 394 ps at SS
# The specification allows 400 ps of insertion delay. Sinks later than
# 394 ps lose a delay buffer, and sinks earlier than 347 ps gain one, each
# only where the paths of the moved sinks keep 10 ps of setup beyond the
# buffer's 17 ps. The 6 ps under the limit cover the routing of the
# changed nets, which are timed on estimates until round 2 reads them
# extracted. Round 2 pads the hold that a removal takes. The trim comes
# after the resizer's commands, since a cell removed outside the resizer
# stopped the next one (EST-0104).
step "Trimming the core clock's delay chains"
set trimmed [trim_clock_skew core_clk 347 394 17.0 10.0]
foreach name $trimmed {
  est::estimate_parasitic_net [get_nets $name]
}
sta::delays_invalid
legalize_changed $before
puts "Clock nets changed by the trim: [llength $trimmed]"

# Strengthen or split the drivers of slow clock pins
# The limits are 50 ps on clock pins and 80 ps on tree cell inputs. In run
# eco_two_rounds, repair to 46 ps at TT on these estimates left six clock
# pins over 50 ps once routed and extracted (worst 53.4 ps), so the leaves
# are repaired to 42 ps here, and the trunk to 72 ps. Round 2 has no clock
# step: its swaps would have to come after its hold padding, which would
# then not see the new arrivals.
step "Repairing clock slew"
repair_clock_slew $before eco1_clock_split 42 72

# Check the result before routing
check_placement -verbose
report_corners eco1_edited
report_slew_counts eco1_edited

# Route the changed nets globally and save for the detailed router
step "Routing the changed nets globally"
route_changed_nets $before $build_dir/reports/eco1_congestion.rpt
write_db $build_dir/eco1_groute.odb
puts "Saved $build_dir/eco1_groute.odb"
step "Finished"
