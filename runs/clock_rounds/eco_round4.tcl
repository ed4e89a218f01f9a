# Routed ECO, fourth round edits: round 3's clock slew repair and hold pads
# again on round 3's extracted parasitics, with the core clock's latest
# sinks trimmed before the pads
#
# Round 3 times the clock nets that it changes on placement estimates.
# Once routed and extracted in this flow, its changed leaf nets were slower
# than estimated and its hold pads short: at FF the worst hold slack was
# 1.9 ps, against 9.7 ps on the estimates, 28 sink clock pins were over
# 50 ps at SS (1 on the estimates), and the core clock's latest sink came
# at 403.2 ps at SS, against the insertion delay limit of 400 ps. This
# round reads them extracted and repeats round 3's steps, the procedures
# too, so that round 3 stays as it ran. Between the clock repair and the
# pads it takes a delay buffer off the chain above the core clock sinks
# that arrive after 394 ps at SS, as round 1 does.

set flow_corners {SS TT FF}
source flow/setup.tcl
source flow/clock_nets.tcl
source flow/eco_procs.tcl

set round $::env(ECO_ROUND)
set previous [expr {$round - 1}]
read_db $build_dir/eco$previous.odb
setup_design
read_flow_constraints
estimate_clock_wires
set block [ord::get_db_block]
set db [ord::get_db]

# Target for the repair (ps)
# Nets that an edit changes are timed on estimates until the round routes
# and extracts them, and run clock_slew_eco read changed clock nets up to
# 16 ps slower once routed, so the target keeps 5 ps inside the limit.
set clock_slew_target 45.0

# A repeater adds a stage, so it goes on a core clock branch only where the
# latest sink below it then stays inside the insertion delay limit of
# 400 ps at SS, with 6 ps for the routing. The repeater's delay is taken
# as 15 ps, a BUFx12f's at SS with the wire that it saves left out.
set repeater_delay 15.0
set core_latest_limit 394.0

# Measure the pad cells on placement estimates, as round 2 does
step "Measuring the pad cells"
estimate_parasitics -placement
set pad_delays [pad_cell_delays {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
  HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

# Annotate every corner with the previous round's parasitics
step "Reading the parasitics of round $previous"
estimate_parasitics -placement
read_routed_parasitics $build_dir/eco$previous.spef

# Find the clock load pins over a limit at any corner, by driver
# Every load on a clock net counts: register, SRAM and clock gate clock
# pins and tree cell inputs. The result maps each driving cell to the
# worst transition of its loads and the corner of it.
proc slow_clock_drivers {limit} {
  global flow_corners clock_class
  classify_clock_nets
  set drivers [dict create]
  foreach corner $flow_corners {
    foreach name [slow_pins $corner $limit] {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || ![dict exists $clock_class [$net getName]]} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set slew [get_property $pin slew_max]
      if {![dict exists $drivers $inst] || $slew > [lindex [dict get $drivers $inst] 0]} {
        dict set drivers $inst [list $slew $corner [$inst getName] [sta::sta_to_db_pin $pin]]
      }
    }
  }
  return $drivers
}

# Tell whether a cell is on the path from a clock pin to its tree's root
# These are the pin wire's repeaters and the root buffer that the last of
# them drives. A split copy there would load the pin wire. The roots of the
# gated trees hang on their clock gates, whose output nets are short, and
# may be split.
proc on_root_path {inst} {
  if {[string match clkpin_* [$inst getName]]} {
    return 1
  }
  set input [[tree_cell_input $inst] getNet]
  if {[llength [$input getBTerms]] > 0} {
    return 1
  }
  set driver [net_driver $input]
  return [expr {$driver ne "NULL" && [string match clkpin_* [[$driver getInst] getName]]}]
}

# Count the clock pins over the limit at each corner, by class
proc report_clock_pin_counts {label limit} {
  global flow_corners build_dir
  classify_clock_nets
  set report [open $build_dir/reports/${label}_clock_slew.rpt w]
  foreach corner $flow_corners {
    set counts {}
    foreach class {trunk leaf} {
      set worst 0.0
      set pins [slow_clock_pins $corner $class $limit]
      foreach iterm $pins {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      lappend counts [llength $pins] $worst
    }
    lassign $counts trunk trunk_worst leaf leaf_worst
    set line [format "%-3s %4d tree and gate inputs over %.0f ps (worst %.1f ps), %4d sinks (worst %.1f ps)" \
      $corner $trunk $limit $trunk_worst $leaf $leaf_worst]
    puts "Clock slew $label: $line"
    puts $report $line
  }
  close $report
}

# Report the core clock's sink window at SS, and the tree cells above the
# latest sink with the latest rise at each cell's input over the corners
proc report_core_window {label} {
  set found [late_arrivals core_clk SS]
  set arrivals [dict values $found]
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  puts [format "Core clock sinks at SS, %s: %.1f to %.1f ps, spread %.1f ps" $label $first $last \
    [expr {$last - $first}]]
  dict for {pin time} $found {
    if {$time == $last} {
      set path {}
      foreach inst [tree_cells_above [sta::sta_to_db_pin $pin]] {
        set input [tree_cell_input $inst]
        set sta_pin [get_pins -quiet [$inst getName]/[[$input getMTerm] getName]]
        set time [expr {$sta_pin eq "" ? "-" : [format %.1f [get_property $sta_pin arrival_max_rise]]}]
        lappend path "[$inst getName] ([[$inst getMaster] getName]) $time"
      }
      puts "  latest sink [get_full_name $pin]: [join $path {, }]"
      break
    }
  }
}

# Find the latest core clock sink arrival at SS below each tree cell
proc latest_below_cells {} {
  set latest [dict create]
  dict for {pin time} [late_arrivals core_clk SS] {
    foreach inst [tree_cells_above [sta::sta_to_db_pin $pin]] {
      if {![dict exists $latest $inst] || $time > [dict get $latest $inst]} {
        dict set latest $inst $time
      }
    }
  }
  return $latest
}

# Put a repeater between a clock driver and the group of its slowest load
# The group is every load within 15 um of the slowest one, or every load of
# a leaf net, so that no net drives both sinks and tree cells. The repeater,
# a BUFx12f, sits halfway from the driver to the group's centre and takes
# the group's loads, so that each half of the long wire is a quarter as
# slow. It is made in the database, outside the resizer, and returned.
proc repeat_clock_wire {driver slow_pin prefix} {
  global repeat_count
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set output [[$driver findITerm Y] getNet]
  lassign [[$slow_pin getInst] getLocation] far_x far_y
  set group {}
  set sum_x 0.0
  set sum_y 0.0
  set leaf 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [clock_load_kind $iterm] eq "sink"} {
      set leaf 1
    }
  }
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {$leaf || abs($x - $far_x) + abs($y - $far_y) <= 15 * $dbu} {
      lappend group $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  lassign [$driver getLocation] driver_x driver_y
  set centre_x [expr {$sum_x / [llength $group]}]
  set centre_y [expr {$sum_y / [llength $group]}]
  set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}]
  if {$distance < 20.0} {
    return [list NULL $distance]
  }
  incr repeat_count
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] \
    ${prefix}_$repeat_count]
  set net [odb::dbNet_create $block ${prefix}_net_$repeat_count]
  $net setSigType CLOCK
  $repeater setLocation [expr {int(($driver_x + $centre_x) / 2)}] [expr {int(($driver_y + $centre_y) / 2)}]
  $repeater setPlacementStatus PLACED
  [$repeater findITerm A] connect $output
  [$repeater findITerm Y] connect $net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  global_connect
  return [list $repeater $distance]
}

# Pad the endpoints below a hold target in any corner, in the database
# The choice of cell is pad_hold_reserved's. The pads are made outside the
# resizer, since the clock repair's swaps leave parasitics that a resizer
# command refuses (EST-0104), and their nets are estimated.
proc pad_hold_in_database {target reserve delays prefix} {
  global pad_count
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ladder [lsort -real -index 1 [lmap {master values} $delays {list $master {*}$values}]]
  # Read every endpoint before any other timing query, which frees the paths
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
      -slack_max $target] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set candidates {}
  set skipped_port 0
  foreach endpoint $endpoints {
    lassign $endpoint name slack
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      incr skipped_port
      continue
    }
    lappend candidates [list $name $slack [get_property $pin slack_max]]
  }
  set pads {}
  set partial 0
  set skipped_setup 0
  foreach candidate $candidates {
    lassign $candidate name slack setup_slack
    set shortfall [expr {$target - $slack}]
    set chosen ""
    foreach entry $ladder {
      lassign $entry master late early
      if {$setup_slack ne "INF" && $setup_slack < $late + $reserve} {
        break
      }
      set chosen $master
      if {$early >= $shortfall} {
        break
      }
    }
    if {$chosen eq ""} {
      incr skipped_setup
      continue
    }
    if {[lindex [dict get $delays $chosen] 1] < $shortfall} {
      incr partial
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set old_net [$iterm getNet]
    incr pad_count
    set pad [odb::dbInst_create $block [$db findMaster $chosen] ${prefix}_$pad_count]
    set net [odb::dbNet_create $block ${prefix}_net_$pad_count]
    lassign [[$iterm getInst] getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $net
    [$pad findITerm A] connect $old_net
    [$pad findITerm Y] connect $net
    lappend pads $pad
  }
  global_connect
  estimate_nets $pads
  puts [format "Hold padding: %d endpoints below %d ps, %d padded (%d short of the target), %d left for setup, %d ports" \
    [llength $candidates] $target [llength $pads] $partial $skipped_setup $skipped_port]
  return $pads
}

report_corners eco${round}_before
report_slew_counts eco${round}_before
report_clock_pin_counts eco${round}_before 50
report_core_window "before the clock repair"

# Record the placement and connections before any edit
set before [snapshot_cells]
set_routing_layers -signal M2-M7 -clock M5-M6
global_route -start_incremental

# Strengthen, split or repeat the drivers of the slow clock pins
# A buffer or clock gate below the strongest of its kind steps up one size
# in SLVT; BUFx12f, BUFx16f and BUFx24 have the same input capacitance, so
# from BUFx12f up the net above is not loaded more. A BUFx24 with four
# loads or more is split: a copy beside it takes the half of its loads on
# one side, the tree keeps its depth, and the input wire stays short. A
# BUFx24 with fewer loads, or on the path from a clock pin to its root,
# where a copy would load the pin wire, drives a long wire whose own delay
# is the cause, and a repeater halfway takes the slowest load's group. On
# the routed database of this flow, before round 1, copies beside such
# drivers left single far loads at 50 to 82 ps. Only the nets of the cells
# of a split or repeat, and of cells that legalization moved more than
# 2 um, are estimated again; a driver that only changed size keeps its
# extracted wire, since the estimates read changed trunk nets slower than
# the extraction (in that trial, 38.6 ps from the last clock pin
# repeater's input over half the pin wire, against 39.8 ps extracted over
# all of it). The repair ends when no driver changes, or after six passes.
step "Repairing clock slew"
set resized_total 0
set split_total 0
set split_count 0
set repeated_total 0
set repeat_count 0
set split_cells [dict create]
for {set pass 1} {$pass <= 6} {incr pass} {
  set drivers [slow_clock_drivers $clock_slew_target]
  set core_latest [latest_below_cells]
  set resized 0
  set split 0
  set repeated 0
  set left 0
  set changed {}
  dict for {inst info} $drivers {
    lassign $info slew corner name slow_pin
    set master [[$inst getMaster] getName]
    set stronger [stronger_clock_driver $master]
    if {$stronger ne ""} {
      $inst swapMaster [$db findMaster $stronger]
      puts [format "  %s (%s): load at %.1f ps at %s, now %s" $name $master $slew $corner $stronger]
      incr resized
    } elseif {![string match BUFx24_* $master]} {
      puts [format "  %s (%s): load at %.1f ps at %s, left" $name $master $slew $corner]
      incr left
      continue
    } elseif {[on_root_path $inst] || [llength [[[$inst findITerm Y] getNet] getITerms]] <= 4} {
      if {[dict exists $core_latest $inst]
          && [dict get $core_latest $inst] + $repeater_delay > $core_latest_limit} {
        puts [format "  %s (%s): load at %.1f ps at %s, core clock sinks below at %.1f ps, left" \
          $name $master $slew $corner [dict get $core_latest $inst]]
        incr left
        continue
      }
      lassign [repeat_clock_wire $inst $slow_pin eco${round}_clock_repeater] repeater distance
      if {$repeater eq "NULL"} {
        puts [format "  %s (%s): load at %.1f ps at %s, its group %.1f um away, left" $name $master \
          $slew $corner $distance]
        incr left
        continue
      }
      lappend changed $repeater
      dict set split_cells $repeater 1
      dict set split_cells $inst 1
      puts [format "  %s (%s): load at %.1f ps at %s, repeated by %s toward its group %.1f um away" \
        $name $master $slew $corner [$repeater getName] $distance]
      incr repeated
    } else {
      set copy [split_clock_net $inst eco${round}_clock_split]
      lappend changed $copy
      dict set split_cells $copy 1
      dict set split_cells $inst 1
      puts [format "  %s (%s): load at %.1f ps at %s, split with %s" $name $master $slew $corner \
        [$copy getName]]
      incr split
    }
    lappend changed $inst
  }
  incr resized_total $resized
  incr split_total $split
  incr repeated_total $repeated
  puts [format "Clock slew pass %d: %d slow drivers, %d resized, %d split, %d repeated, %d left" \
    $pass [dict size $drivers] $resized $split $repeated $left]
  if {$resized + $split + $repeated == 0} {
    break
  }
  # Legalize, then estimate the nets of moved cells and of both cells of
  # each split, whose extracted wires no longer fit
  set locations [dict create]
  foreach inst $changed {
    dict set locations [$inst getName] [$inst getLocation]
  }
  legalize_changed $before
  set estimate {}
  set dbu [$block getDefUnits]
  foreach inst $changed {
    lassign [dict get $locations [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    if {abs($new_x - $x) + abs($new_y - $y) > 2 * $dbu || [dict exists $split_cells $inst]} {
      lappend estimate $inst
    }
  }
  estimate_nets $estimate
  puts "Nets of [llength $estimate] split or moved clock cells estimated"
}
puts "Clock drivers resized: $resized_total, clock nets split: $split_total, wires repeated: $repeated_total"
report_clock_pin_counts eco${round}_clock 50
report_core_window "after the clock repair"
report_corners eco${round}_clock

# Trim the core clock's delay chains above the sinks after 394 ps at SS
# The step of round 1: a chain whose sinks all arrive after 394 ps loses
# its lowest delay buffer where the paths that those sinks capture keep
# 10 ps of setup beyond the buffer's 17 ps. No buffer is added, so the
# window's low end is left open; the last step narrows the early sinks.
# The trim moves cells outside the resizer, which the pads below are too.
step "Trimming the core clock's latest sinks"
set trimmed [trim_clock_skew core_clk 0 394 17.0 10.0]
foreach name $trimmed {
  est::estimate_parasitic_net [get_nets $name]
}
sta::delays_invalid
legalize_changed $before
puts "Clock nets changed by the trim: [llength $trimmed]"
report_core_window "after the trim"
report_corners eco${round}_trim

# Pad hold to 10 ps in every corner, as round 2 does
step "Padding hold"
set pad_count 0
set pads [pad_hold_in_database 10 10 $pad_delays eco${round}_hold]
legalize_and_estimate $before
puts "Hold pads in this round: $pad_count"

# Check the result before routing
check_placement -verbose
report_corners eco${round}_edited
report_slew_counts eco${round}_edited
report_clock_pin_counts eco${round}_edited 50

# Route the changed nets globally and save for the detailed router
step "Routing the changed nets globally"
route_changed_nets $before $build_dir/reports/eco${round}_congestion.rpt
write_db $build_dir/eco${round}_groute.odb
puts "Saved $build_dir/eco${round}_groute.odb"
step "Finished"
