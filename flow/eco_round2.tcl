# Routed ECO, second round edits: hold pads, setup and slew on the first
# round's extracted parasitics

set flow_corners {SS TT FF}
source flow/setup.tcl
source flow/clock_nets.tcl
source flow/eco_procs.tcl

read_db $build_dir/eco1.odb
setup_design
read_flow_constraints
estimate_clock_wires
set block [ord::get_db_block]
set db [ord::get_db]

# Measure the pad cells on placement estimates
# The measurement swaps masters outside the resizer, so it comes before
# the full estimate that clears the parasitics it leaves invalid.
step "Measuring the pad cells"
estimate_parasitics -placement
set pad_delays [pad_cell_delays {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
  HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

# Annotate every corner with the first round's parasitics
# The first round's changes are routed and extracted by now, so hold is
# read on extracted clock nets, and only the nets that this round changes
# or creates carry estimates.
step "Reading the first round's parasitics"
estimate_parasitics -placement
read_routed_parasitics $build_dir/eco1.spef
report_corners eco2_before
report_slew_counts eco2_before

# Record the placement and connections before any edit
set before [snapshot_cells]
set_routing_layers -signal M2-M7 -clock M5-M6
global_route -start_incremental

# Pad hold to 10 ps in every corner
# Sign-off asks for 6 ps, and the other 4 ps cover the difference between
# these estimates and the routed pads. An endpoint is padded only where its
# setup slack at SS takes the pad's own late delay with 10 ps left over.
step "Padding hold"
set pad_count 0
set hold_reserve 10
set pads [pad_hold_reserved 10 $hold_reserve $pad_delays eco2_hold]
legalize_and_estimate $before

# Count the padded endpoints left with less setup slack than the reserve
set tight 0
foreach pad $pads {
  foreach iterm [[[$pad findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "INF" && $slack < $hold_reserve} {
      incr tight
    }
  }
}
puts "Padded endpoints below $hold_reserve ps of setup at SS: $tight"

# Repair setup to 5 ps at SS, by sizing first
step "Repairing setup by sizing"
repair_timing -setup -setup_margin 5 -sequence "sizeup" \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -max_passes 5
legalize_and_estimate $before

# Repair slew after the pads, then pad what the repairs took hold from
step "Repairing slew after the pads"
repair_design -slew_margin 10 -cap_margin 10
legalize_and_estimate $before
step "Padding hold again"
set pads [pad_hold_reserved 10 $hold_reserve $pad_delays eco2_hold]
legalize_and_estimate $before
puts "Hold pads in this round: $pad_count"

# Advance the launching registers of the paths still below 5 ps at SS
# The sinks keep the core clock's skew window: the latest arrival at SS
# less 53 ps, 2.5 ps inside the 55.5 ps limit for the routing of the
# changed nets. Their own paths keep 10 ps of setup at SS and 10 ps of
# hold at every corner, the hold target of the pads above.
step "Advancing launching registers"
set arrivals [late_arrivals core_clk SS]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "Core clock sinks at SS: %.1f to %.1f ps" [tcl::mathfunc::min {*}[dict values $arrivals]] $latest]
set advanced [advance_launches core_clk [expr {$latest - 53.0}] 5.0 10.0 10.0]
puts "Clock nets changed by the advance: [llength $advanced]"
report_corners eco2_advanced

# Swap what is left to SLVT along the failing paths
# The flavours share footprints, so a swap leaves the routes as they are.
# The swaps stop at 26% of the cells, 2% short of the SLVT ceiling. They
# come last because a swap outside the resizer would stop the next
# resizer command (EST-0104), and re-estimating their nets would throw
# away extracted values that still hold.
step "Swapping failing paths to SLVT"
lassign [slvt_count] cells slvt
set slvt_ceiling [expr {int(0.26 * $cells)}]
set swapped_total 0
for {set pass 1} {$pass <= 8} {incr pass} {
  # Read every path before the first swap, which frees them
  set names {}
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 5]
  foreach path $paths {
    foreach point [get_property $path points] {
      lappend names [get_full_name [get_property $point pin]]
    }
  }
  set failing [llength $paths]
  set swapped 0
  foreach name [lsort -unique $names] {
    if {![string match */* $name] || $slvt >= $slvt_ceiling} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base vt] || [string match HB* $master]
        || [string match ICG* $master] || [string match *hold* [$inst getName]]} {
      continue
    }
    set faster [$db findMaster ${base}SL]
    if {$faster eq "NULL"} {
      continue
    }
    $inst swapMaster $faster
    incr swapped
    incr slvt
  }
  incr swapped_total $swapped
  puts [format "Swap pass %d: %d endpoints below 5 ps, %d cells swapped, SLVT %.1f%% of %d cells" \
    $pass $failing $swapped [expr {100.0 * $slvt / $cells}] $cells]
  if {$swapped == 0} {
    break
  }
}
puts "Cells swapped to SLVT: $swapped_total"

# Count the hold endpoints that the swaps left below 10 ps
set short 0
foreach path [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max 10] {
  incr short
}
puts "Endpoints below 10 ps of hold after the swaps: $short"

# Check the result before routing
check_placement -verbose
report_corners eco2_edited
report_slew_counts eco2_edited

# Route the changed nets globally and save for the detailed router
step "Routing the changed nets globally"
route_changed_nets $before $build_dir/reports/eco2_congestion.rpt
write_db $build_dir/eco2_groute.odb
puts "Saved $build_dir/eco2_groute.odb"
step "Finished"
