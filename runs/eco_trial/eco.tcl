# ECO on the routed database

set flow_corners {SS TT FF}
source flow/setup.tcl
source flow/clock_nets.tcl

read_db $build_dir/routed.odb
setup_design
read_flow_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Annotate every corner with the routed parasitics
# Placement estimates are made first and then overwritten by the SPEF, so
# that each net that an edit changes or creates is estimated again, while
# every other net keeps its extracted values. Estimating single nets
# without that first full pass crashed (signal 11 in the estimator's cut
# resistance). ASAP7 has one set of extraction rules, so the droute
# stage's SPEF serves all three corners.
step "Reading the routed parasitics"
estimate_parasitics -placement
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/extracted.spef
}
source runs/eco_trial/eco_edits.tcl
report_stage eco_before
report_corners eco_before
report_slew_counts eco_before

# Record the placement and connections before any edit
set before [snapshot_cells]
set_routing_layers -signal M2-M7 -clock M5-M6
global_route -start_incremental

# Move each output port's buffer beside its pin
# buffer_ports left these buffers beside the logic, where they drove the
# long wire to the pin and missed the slew limit at the port. Beside the
# pin the buffer drives the pin alone, and the long wire moves to its
# input, where repair_design can buffer it.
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

# Repair slew and capacitance on data nets
step "Repairing data net slew and capacitance"
repair_design -slew_margin 10 -cap_margin 10
legalize_changed $before

# Strengthen the clock drivers of slow clock pins
# Register and SRAM clock pins over 46 ps at TT, within 4 ps of the clock
# limit, and tree cell inputs over 72 ps at SS get a stronger driver. A
# buffer steps up from BUFx4 to BUFx8 to BUFx12f, in SLVT. A BUFx12f is
# split instead, and its copy takes the far half of the loads.
step "Repairing clock slew"
classify_clock_nets
set split_count 0
set split_insts {}
for {set pass 1} {$pass <= 2} {incr pass} {
  set drivers [dict create]
  set pins [concat [slow_clock_pins TT leaf 46] [slow_clock_pins SS trunk 72]]
  foreach iterm $pins {
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  set resized 0
  set split 0
  set left 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    set stronger [stronger_clock_buffer $master]
    if {$stronger ne ""} {
      $inst swapMaster [$db findMaster $stronger]
      incr resized
    } elseif {[string match BUFx12f_* $master]} {
      lappend split_insts $inst [split_clock_net $inst eco_clock_split]
      incr split
    } else {
      puts "Clock driver $name ($master) is left as it is"
      incr left
    }
  }
  puts [format "Clock slew pass %d: %d slow pins, %d drivers resized, %d nets split, %d left" \
    $pass [llength $pins] $resized $split $left]
  if {$resized + $split == 0} {
    break
  }
  legalize_changed $before
  estimate_nets $split_insts
  classify_clock_nets
}

# Pad hold to 10 ps in every corner
# Sign-off asks for 6 ps in each corner, which leaves 4 ps for the
# difference between these parasitics and the routed result. A pad goes
# in only where the endpoint's setup slack at SS keeps 60 ps after it.
step "Padding hold"
set pad_count 0
pad_hold 10 60 eco_hold
legalize_changed $before

# Repair the last setup endpoints to 5 ps at SS
# Sizing goes first. What is left is swapped to SLVT along the failing
# paths, as the earlier ECO did, short of the 28% SLVT ceiling with a
# margin of 2% of the cells. The flavours share footprints, so a swap
# leaves the routes as they are.
step "Repairing setup"
repair_timing -setup -setup_margin 5 -sequence "sizeup,vt_swap" \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -max_passes 5
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
}
set slvt_ceiling [expr {int(0.26 * $cells)}]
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
        || [string match ICG* $master]} {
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
  puts [format "Swap pass %d: %d endpoints below 5 ps, %d cells swapped, SLVT %.1f%% of %d cells" \
    $pass $failing $swapped [expr {100.0 * $slvt / $cells}] $cells]
  if {$swapped == 0} {
    break
  }
}
legalize_changed $before

# Pad hold again after the setup repair
pad_hold 10 60 eco_hold
legalize_changed $before
check_placement -verbose
report_corners eco_edited

# Destroy the wires of every net whose pins changed or moved
step "Routing the changed nets globally"
classify_clock_nets
set changed [changed_nets $before]
set clock_changed {}
dict for {name net} $changed {
  if {[dict exists $clock_class $name]} {
    lappend clock_changed $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets to route again: [dict size $changed], clock nets among them: [llength $clock_changed]"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt

# Route the changed clock nets in a pass of their own
# The incremental pass routes a changed leaf net on the signal layers up
# to M7. Here the clock nets are routed again with the leaves on M2 to
# M4 and the trunk on M5 and M6, and only their guides are replaced.
if {[llength $clock_changed] > 0} {
  foreach net $clock_changed {
    grt::add_net_to_route $net
  }
  set_routing_layers -signal M2-M4 -clock M5-M6
  global_route -verbose
  set_routing_layers -signal M2-M7 -clock M5-M6
}

# Route
step "Detailed routing"
detailed_route \
  -output_drc $build_dir/reports/eco_drc.rpt \
  -drc_report_iter_step 4 \
  -droute_end_iter 40 \
  -verbose 1
check_antennas -report_file $build_dir/reports/eco_antennas.rpt
if {![design_is_routed]} {
  error "Some nets are not routed"
}
set violations [drc_count $build_dir/reports/eco_drc.rpt]
if {$violations > 0} {
  error "Detailed routing left $violations DRC violations"
}

# Save before extraction
# Extraction drops the router's patches from the database in memory, and
# a database saved after it lost them (M2 minimum-area and V1 enclosure
# markers at sign-off).
write_db $::env(OUT)/eco.odb
puts "Saved $::env(OUT)/eco.odb"

# Report on extracted parasitics
step "Reporting"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT)/eco.spef
read_routed_parasitics $::env(OUT)/eco.spef
report_stage eco
report_corners eco
report_slew_counts eco
step "Finished"
