# Routed ECO, first round: port buffers, slew and clock drivers

set flow_corners {SS TT FF}
source flow/setup.tcl
source flow/clock_nets.tcl
source runs/eco_trial/eco_edits.tcl
set out $::env(OUT)

read_db $build_dir/routed.odb
setup_design
read_flow_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Annotate every corner with the routed parasitics
# Placement estimates go in first and the SPEF overwrites them, so that
# only the nets that an edit changes or creates carry estimates.
step "Reading the routed parasitics"
estimate_parasitics -placement
read_routed_parasitics $build_dir/extracted.spef
report_corners round1_before
report_slew_counts round1_before

# Record the placement and connections before any edit
set before [snapshot_cells]
set_routing_layers -signal M2-M7 -clock M5-M6
global_route -start_incremental

# Move each output port's buffer beside its pin
# buffer_ports left these buffers beside the logic, where they drove the
# long wire to the pin. Beside the pin the buffer drives the pin alone,
# and repair_design can buffer the long wire at its input.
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

# Repair data net slew and capacitance
step "Repairing data net slew and capacitance"
repair_design -slew_margin 10 -cap_margin 10
legalize_and_estimate $before

# Strengthen the drivers of slow clock pins
# Register and SRAM clock pins over 46 ps at TT and tree cell inputs over
# 72 ps at SS get a stronger driver of the same kind. A driver that is
# already the strongest is split, and its copy takes the far half of the
# loads.
step "Repairing clock slew"
classify_clock_nets
set split_count 0
set split_insts {}
set resized_total 0
for {set pass 1} {$pass <= 3} {incr pass} {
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
    set stronger [stronger_clock_driver $master]
    if {$stronger ne ""} {
      $inst swapMaster [$db findMaster $stronger]
      incr resized
    } elseif {[string match BUFx24_* $master]} {
      lappend split_insts $inst [split_clock_net $inst eco4_clock_split]
      incr split
    } else {
      puts "Clock driver $name ($master) is left as it is"
      incr left
    }
  }
  incr resized_total $resized
  puts [format "Clock slew pass %d: %d slow pins, %d drivers resized, %d nets split, %d left" \
    $pass [llength $pins] $resized $split $left]
  if {$resized + $split == 0} {
    break
  }
  legalize_changed $before
  estimate_nets $split_insts
  classify_clock_nets
}
puts "Clock drivers resized: $resized_total, clock nets split: $split_count"

# Check the result before routing
check_placement -verbose
report_corners round1_edited
report_slew_counts round1_edited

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
global_route -end_incremental -congestion_report_file $out/round1_congestion.rpt

# Route the changed clock nets in a pass of their own
# The incremental pass routes a changed leaf net on the signal layers up
# to M7. Here the leaves take M2 to M4 and the trunk M5 and M6, and only
# the guides of these nets are replaced.
if {[llength $clock_changed] > 0} {
  foreach net $clock_changed {
    grt::add_net_to_route $net
  }
  set_routing_layers -signal M2-M4 -clock M5-M6
  global_route -verbose
  set_routing_layers -signal M2-M7 -clock M5-M6
}

# Save for the detailed router
write_db $out/round1_groute.odb
puts "Saved $out/round1_groute.odb"
step "Finished"
