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

# Split the routed data nets whose far loads are slow
# In run release_1_3 thirteen data pins stayed over 80 ps at SS through
# both rounds, up to 140 ps: the loads of two routed nets that carry the
# test-mode bypass to the reset synchronizers, 60 to 100 um from their
# drivers. repair_design left both nets as they were in both rounds; why
# was not traced, and the flow's own report read them on the extracted
# parasitics. Here
# every data net with a load over split_limit at some corner, on the first
# round's extracted parasitics, is split: its loads are grouped by place
# (each group within 15 um of its farthest load), and each group more than
# 25 um from the driver gets a chain of buffers along the way from the
# driver to the group's centre, one for each 50 um and at least one, at
# equal steps. The wire's own transition grows with the square of its
# length, so halving a leg takes about three quarters of it away.
proc split_slow_nets {split_limit buffer_cell prefix} {
  global flow_corners clock_class
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  classify_clock_nets
  set nets [dict create]
  foreach corner $flow_corners {
    foreach name [slow_pins $corner $split_limit] {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [dict exists $clock_class [$net getName]]} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  set created {}
  set count 0
  dict for {net_name net} $nets {
    set driver [net_driver $net]
    if {$driver eq "" || $driver eq "NULL"} {
      puts "Slow net $net_name has no driving cell and is left as it is"
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
    }
    set loads [lsort -real -decreasing -index 0 $loads]
    set groups 0
    while {[llength $loads] > 0} {
      lassign [lindex $loads 0] far_distance far_name far_x far_y
      set group {}
      set rest {}
      foreach load $loads {
        lassign $load distance name x y
        if {abs($x - $far_x) + abs($y - $far_y) <= 15 * $dbu} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set loads $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 2]}]
        set sum_y [expr {$sum_y + [lindex $load 3]}]
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}]
      if {$distance <= 25} {
        continue
      }
      set buffers [expr {max(1, int(ceil($distance / 50.0)) - 1)}]
      # Insert the buffer nearest the group first, then each one before it
      set pins [lmap load $group {lindex $load 1}]
      for {set step $buffers} {$step >= 1} {incr step -1} {
        set fraction [expr {double($step) / ($buffers + 1)}]
        set x [expr {($driver_x + $fraction * ($centre_x - $driver_x)) / double($dbu)}]
        set y [expr {($driver_y + $fraction * ($centre_y - $driver_y)) / double($dbu)}]
        incr count
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
          -location [list $x $y] -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
        # Find the new buffer by its load, because its name gets a number appended
        set new_driver [net_driver [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet]]
        set inst [$new_driver getInst]
        lappend created $inst
        set pins [list [$inst getName]/A]
      }
      incr groups
      puts [format "Slow net %s: %d loads %.1f um from the driver given %d buffers" \
        $net_name [llength $group] $distance $buffers]
    }
    if {$groups == 0} {
      puts "Slow net $net_name has no load group beyond 25 um and is left as it is"
    }
  }
  estimate_nets $created
  puts "Slow nets: [dict size $nets], buffers inserted: [llength $created]"
  return $created
}

# Repair slew after the pads, then pad what the repairs took hold from
step "Repairing slew after the pads"
repair_design -slew_margin 10 -cap_margin 10
legalize_and_estimate $before
step "Splitting slow routed nets"
split_slow_nets 70 BUFx4f_ASAP7_75t_R eco2_split
legalize_and_estimate $before
report_slew_counts eco2_split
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
