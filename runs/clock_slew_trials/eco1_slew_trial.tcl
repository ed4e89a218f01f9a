# Routed ECO round 1 edits up to the clock slew step, with slew and arrival reports (trial)

set flow_corners {SS TT FF}
source flow/setup.tcl
source flow/clock_nets.tcl
source flow/eco_procs.tcl

read_db $::env(ODB)
setup_design
read_flow_constraints
estimate_clock_wires
set block [ord::get_db_block]

# Annotate every corner with the routed parasitics
# Placement estimates go in first and the SPEF overwrites them, so that
# only the nets that an edit changes or creates carry estimates.
step "Reading the routed parasitics"
estimate_parasitics -placement
read_routed_parasitics $::env(SPEF)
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
# The limit is 50 ps at every pin of the clock network at every corner,
# and SS is the slowest. In run eco_two_rounds, repair to 46 ps on these
# estimates left clock pins at up to 53.4 ps once routed and extracted, so
# sinks and tree cell inputs are repaired to 42 ps at SS here. Round 2 has
# no clock step: its swaps would have to come after its hold padding,
# which would then not see the new arrivals.
step "Repairing clock slew"
repair_clock_slew $before eco1_clock_split 42 [expr {[info exists ::env(TRIAL_OLD)] ? 72 : 42}]


report_corners trial_edited
report_slew_counts trial_edited
foreach clock {core_clk smp_clk fab_clk} {
  set times [dict values [late_arrivals $clock SS]]
  puts [format "TRIAL %s arrivals at SS %.1f to %.1f ps, %d sinks" $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}
set dbu [[ord::get_db_block] getDefUnits]
foreach iterm [concat [slow_clock_pins SS trunk 50] [slow_clock_pins SS leaf 50]] {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set driver [[net_driver [$iterm getNet]] getInst]
  lassign [$driver getLocation] dx dy
  lassign [[$iterm getInst] getLocation] lx ly
  puts [format "SLOW %s %.1f driver %s %s at %.1f %.1f load at %.1f %.1f loads %d" [get_full_name $pin] [get_property $pin slew_max] [$driver getName] [[$driver getMaster] getName] [expr {$dx/double($dbu)}] [expr {$dy/double($dbu)}] [expr {$lx/double($dbu)}] [expr {$ly/double($dbu)}] [expr {[llength [[$iterm getNet] getITerms]] - 1}]]
}
