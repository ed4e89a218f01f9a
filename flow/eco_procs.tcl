# Procedures of the routed ECO

# Transition limits of the long-life grade (ps)
set data_slew_limit 80
set clock_slew_limit 50

# Estimate clock wires with M5's resistance and capacitance
# The ECO routes its changed clock nets on M5 and M6, as the tree step
# plans them. The platform's clock wire values (51.4 mohm/um against M5's
# 19.3) had the core clock's root input at 202.7 ps at SS on the routed
# database of run signoff_third where the extraction read 83.0 ps, and
# with M5's values 101.9 ps; the first round's clock step then stepped up
# and split drivers against that pessimism.
proc estimate_clock_wires {} {
  set_wire_rc -clock -layer M5
}

# Annotate every loaded corner with one SPEF
proc read_routed_parasitics {file} {
  global flow_corners
  foreach corner $flow_corners {
    read_spef -corner $corner $file
  }
}

# Report setup and hold slack at each corner
proc report_corners {stage} {
  global flow_corners build_dir
  set report [open $build_dir/reports/${stage}_corners.rpt w]
  foreach corner $flow_corners {
    set scene [sta::find_scene $corner]
    set line [format "%-3s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    puts "Slack $stage: $line"
    puts $report $line
  }
  close $report
}

# List the pins whose transition at a corner exceeds a limit
# The limit is lowered for one report, which lists every pin over it, and
# then set back to the grade's data limit. Clock pins are read against
# the same list, because the clock path limit is not applied to the
# report's pins.
proc slow_pins {corner limit} {
  global build_dir data_slew_limit
  set file $build_dir/reports/eco_slew_scan.rpt
  set_max_transition $limit [current_design]
  report_check_types -scenes $corner -max_slew -violators -max_count 1000000 -no_line_splits > $file
  set_max_transition $data_slew_limit [current_design]
  set names {}
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} {
      lappend names $name
    }
  }
  close $report
  return $names
}

# Sort the clock nets into trunk and leaf by name
proc classify_clock_nets {} {
  global clock_class
  set clock_class [dict create]
  lassign [clock_net_classes] trunk leaf mixed
  if {[llength $mixed] > 0} {
    error "Mixed clock nets: [join [lmap net [lrange $mixed 0 4] {$net getName}] ", "]"
  }
  foreach net $trunk {
    dict set clock_class [$net getName] trunk
  }
  foreach net $leaf {
    dict set clock_class [$net getName] leaf
  }
}

# Find the clock load pins of one class over a limit at a corner
# Loads on a leaf net are register and SRAM clock pins, and loads on a
# trunk net are inputs of tree cells.
proc slow_clock_pins {corner class limit} {
  global clock_class
  set iterms {}
  foreach name [slow_pins $corner $limit] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_class [$net getName]]
        && [dict get $clock_class [$net getName]] eq $class} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Count the pins over the transition limits at each corner
proc report_slew_counts {label} {
  global flow_corners data_slew_limit clock_slew_limit build_dir
  classify_clock_nets
  set report [open $build_dir/reports/${label}_slew.rpt w]
  foreach corner $flow_corners {
    set data [llength [slow_pins $corner $data_slew_limit]]
    set clock [llength [slow_clock_pins $corner leaf $clock_slew_limit]]
    set line [format "%-3s %4d pins over %d ps, %4d clock pins over %d ps" $corner $data \
      $data_slew_limit $clock $clock_slew_limit]
    puts "Slew $label: $line"
    puts $report $line
  }
  close $report
}

# Record every cell's master, place and nets
proc snapshot_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] $nets]
  }
  return $cells
}

# Tell whether two masters differ only in Vt
# The three flavours share their layout footprint and pins.
proc same_footprint {first second} {
  regsub {_ASAP7_75t_(L|R|SL)$} $first {} first
  regsub {_ASAP7_75t_(L|R|SL)$} $second {} second
  return [expr {$first eq $second}]
}

# List the cells that are new, moved or of a new footprint
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $before $name] master x y orient
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient
        || ![same_footprint $master [[$inst getMaster] getName]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize the changed cells with every other cell locked
proc legalize_changed {before} {
  set changed [dict create]
  foreach inst [changed_cells $before] {
    dict set changed [$inst getName] $inst
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "Legalized [dict size $changed] changed cells with [llength $locked] cells locked"
}

# Collect the nets whose pins changed or moved
# Removed cells count through the nets they had.
proc changed_nets {before} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [changed_cells $before] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    if {[dict exists $before [$inst getName]]} {
      foreach name [lindex [dict get $before [$inst getName]] 4] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          dict set nets $name $net
        }
      }
    }
  }
  dict for {name record} $before {
    if {[$block findInst $name] eq "NULL"} {
      foreach net_name [lindex $record 4] {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
          dict set nets $net_name $net
        }
      }
    }
  }
  return $nets
}

# Estimate the nets of cells that moved or are new
# Their extracted parasitics no longer fit, and the timer is told to
# compute the delays again.
proc estimate_nets {insts} {
  set names {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
  foreach name [lsort -unique $names] {
    est::estimate_parasitic_net [get_nets $name]
  }
  sta::delays_invalid
}

# Find the driving pin of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Split a clock net between its driver and a copy of it
# The copy is driven from the same input net, sits beside the driver, and
# takes one half of the loads, so the tree keeps its depth. Run
# eco_two_rounds placed the copy at the middle of its loads, which put one
# 177 um from its driver with 153 ps at its input at SS. Beside the
# driver, the input wire stays short and the copy, as strong as the
# driver, takes the long wire at its output.
proc split_clock_net {driver prefix} {
  global split_count
  incr split_count
  set block [ord::get_db_block]
  set input [[$driver findITerm A] getNet]
  set output [[$driver findITerm Y] getNet]
  lassign [$driver getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [expr {hypot($x - $driver_x, $y - $driver_y)}] $iterm $x $y]
    }
  }
  # Halve the loads along the axis on which they spread most, so that
  # each half lies on one side. In run signoff_third the far half by
  # distance put loads on opposite sides of the driver on one net (a pin
  # box of 187 um), and their inputs read up to 99.5 ps at SS.
  if {[llength $loads] < 2} {
    return $driver
  }
  set xs [lmap load $loads {lindex $load 2}]
  set ys [lmap load $loads {lindex $load 3}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
  set loads [lsort -real -index $axis $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  if {[llength $far] == 0} {
    return $driver
  }
  set copy [odb::dbInst_create $block [$driver getMaster] ${prefix}_$split_count]
  set net [odb::dbNet_create $block ${prefix}_net_$split_count]
  $net setSigType CLOCK
  $copy setLocation $driver_x $driver_y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $net
  foreach load $far {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $net
  }
  global_connect
  return $copy
}

# Step a clock driver up to the next strength in SLVT
# Buffers go up to BUFx24 and clock gates up to ICGx5, so that a slow net
# is split only when its driver is already the strongest of its kind.
proc stronger_clock_driver {master} {
  if {[regexp {^BUFx([0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    set ladder {2 4 8 12f 16f 24}
    set prefix BUFx
  } elseif {[regexp {^ICGx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    set ladder {1 2 3 4 5}
    set prefix ICGx
  } else {
    return ""
  }
  set index [lsearch -exact $ladder $size]
  if {$index < 0 || $index == [llength $ladder] - 1} {
    return ""
  }
  return $prefix[lindex $ladder [expr {$index + 1}]]_ASAP7_75t_SL
}

# Count the standard cells and the SLVT cells among them
proc slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
      incr cells
      if {$vt eq "SL"} {
        incr slvt
      }
    }
  }
  return [list $cells $slvt]
}

# Return the value at a fraction of a sorted list
proc list_fraction {values fraction} {
  set values [lsort -real $values]
  set index [expr {min([llength $values] - 1, int($fraction * [llength $values]))}]
  return [lindex $values $index]
}

# Whether a value is a finite number
proc finite_number {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

# Measure each pad cell's delay on the flow's own hold pads
# Each candidate master is swapped onto up to 100 flow pads that drive one
# pin, the arrivals at A and Y are read, and the pads are swapped back.
# The late delay is the worst corner's (SS) at the 90th percentile, the
# early delay the best corner's (FF) at the 10th.
proc pad_cell_delays {masters} {
  set db [ord::get_db]
  set samples {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "HB4xp67_ASAP7_75t_R"
        || ![regexp {^[A-Za-z0-9_]+$} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] != 2 || [llength [$output getBTerms]] > 0} {
      continue
    }
    lappend samples $inst
    if {[llength $samples] >= 100} {
      break
    }
  }
  if {[llength $samples] == 0} {
    error "No flow hold pad to measure the pad cells on"
  }
  set delays [dict create]
  foreach master $masters {
    foreach inst $samples {
      $inst swapMaster [$db findMaster $master]
    }
    set late {}
    set early {}
    foreach inst $samples {
      set input [get_pins [$inst getName]/A]
      set output [get_pins [$inst getName]/Y]
      foreach edge {rise fall} {
        set values {}
        foreach kind {max min} {
          lappend values [get_property $input arrival_${kind}_$edge] [get_property $output arrival_${kind}_$edge]
        }
        lassign $values in_max out_max in_min out_min
        # A pin that no clock reaches reads an infinite arrival, and the
        # difference of two is not a number
        if {[llength [lmap value $values {expr {[finite_number $value] ? $value : [continue]}}]] == 4} {
          lappend late [expr {$out_max - $in_max}]
          lappend early [expr {$out_min - $in_min}]
        }
      }
    }
    foreach inst $samples {
      $inst swapMaster [$db findMaster HB4xp67_ASAP7_75t_R]
    }
    if {[llength $late] == 0} {
      error "No arrival on the pads to measure $master"
    }
    dict set delays $master [list [list_fraction $late 0.9] [list_fraction $early 0.1]]
    puts [format "Pad cell %-20s late %6.1f ps, early %6.1f ps, %d arcs" $master \
      [list_fraction $late 0.9] [list_fraction $early 0.1] [llength $late]]
  }
  return $delays
}

# Pad the endpoints below a hold target in any corner
# The cell is the smallest whose early delay covers the shortfall, or the
# largest whose late delay the endpoint's setup slack can take with the
# reserve left over. Setup slacks are read for every endpoint before the
# first pad goes in, so that the pass needs one timing update.
proc pad_hold_reserved {target reserve delays prefix} {
  global pad_count
  set dbu [[ord::get_db_block] getDefUnits]
  set ladder [lsort -real -index 1 [lmap {master values} $delays {list $master {*}$values}]]

  # Read the endpoints and their setup slack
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

  # Insert the pads
  set padded 0
  set partial 0
  set skipped_setup 0
  set pads {}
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
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
    lassign [$inst getLocation] x y
    incr pad_count
    insert_buffer -buffer_cell $chosen \
      -load_pins [list $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${prefix}_$pad_count \
      -net_name ${prefix}_net_$pad_count
    lappend pads [[net_driver [[sta::sta_to_db_pin [get_pins $name]] getNet]] getInst]
    incr padded
  }
  estimate_nets $pads
  puts [format "Hold padding: %d endpoints below %d ps, %d padded (%d short of the target), %d left for setup, %d ports" \
    [llength $endpoints] $target $padded $partial $skipped_setup $skipped_port]
  return $pads
}

# Legalize the changed cells and estimate the nets of those that moved
# A move made outside the resizer leaves its nets marked invalid, and the
# next resizer command then stops with EST-0104 unless they are estimated.
proc legalize_and_estimate {before} {
  set locations {}
  foreach inst [changed_cells $before] {
    lappend locations [list $inst [$inst getLocation]]
  }
  legalize_changed $before
  set moved {}
  foreach record $locations {
    lassign $record inst location
    if {[$inst getLocation] ne $location} {
      lappend moved $inst
    }
  }
  estimate_nets $moved
  puts "Nets of [llength $moved] moved cells estimated again"
}

# Strengthen the drivers of slow clock pins
# Register and SRAM clock pins over leaf_limit at TT and tree cell inputs
# over trunk_limit at SS get a stronger driver of the same kind. A driver
# that is already the strongest is split, and its copy takes one half of
# the loads. The nets of every changed driver are estimated again. A
# master swap or a new cell made outside the resizer still stops the next
# resizer command (EST-0104), so this step comes after them. The cells on
# the path from the clock pin to the root are not split: in run
# signoff_third the split of the core clock's second pin buffer put a
# second BUFx24 on the first one's net and left the copy to drive the
# 133 um wire to the root alone, and the root's output came 13.9 ps later
# (109.3 to 123.1 ps at SS). The step ends after six passes (three in that
# run, which left 46 pins over its targets).
proc repair_clock_slew {before prefix leaf_limit trunk_limit} {
  global clock_class split_count
  set db [ord::get_db]
  set split_count 0
  set split_insts {}
  set resized_insts {}
  set resized_total 0
  classify_clock_nets
  for {set pass 1} {$pass <= 6} {incr pass} {
    set drivers [dict create]
    set pins [concat [slow_clock_pins TT leaf $leaf_limit] [slow_clock_pins SS trunk $trunk_limit]]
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
        lappend resized_insts $inst
        incr resized
      } elseif {[string match clkpin_* $name] || [string match clkbuf_0_* $name]} {
        puts "Clock driver $name ($master) is on the root's path and is not split"
        incr left
      } elseif {[string match BUFx24_* $master]} {
        lappend split_insts $inst [split_clock_net $inst $prefix]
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
    estimate_nets [concat $resized_insts $split_insts]
    classify_clock_nets
  }
  puts "Clock drivers resized: $resized_total, clock nets split: $split_count"
}

# Route the changed nets again, the clock in a pass of its own
# Every net whose pins changed or moved loses its wires and is routed
# globally in the incremental pass. That pass routes a changed leaf net on
# the signal layers up to M7, so the changed clock nets are then routed
# again alone: the leaves on M2 to M4 and the trunk on M5 and M6, and only
# their guides are replaced.
proc route_changed_nets {before congestion_file} {
  global clock_class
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
  global_route -end_incremental -congestion_report_file $congestion_file
  if {[llength $clock_changed] > 0} {
    foreach net $clock_changed {
      grt::add_net_to_route $net
    }
    set_routing_layers -signal M2-M4 -clock M5-M6
    global_route -verbose
    set_routing_layers -signal M2-M7 -clock M5-M6
  }
}

# Clock skew and insertion trim on the routed tree
# From run clock_trials, where it brought the core clock's latest sinks
# from 408.7 to 396.7 ps at SS with setup unchanged.

# Find the tree cells above a sink, from the root down
proc tree_cells_above {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set cells [linsert $cells 0 $inst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

# Take the input pin of a tree cell
proc tree_cell_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

# Find the late arrival of a clock at its sinks at one corner, in ps
# The sign-off procedure behind the port budgets gives the mean of the
# early and late arrivals, so the late ones are found here, as the clock
# check measures them.
proc late_arrivals {clock corner} {
  sta::worst_slack_cmd max
  set found [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_corner path_clock mark]
          || $path_clock ne $clock || $path_corner ne $corner} {
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
      if {![dict exists $found $pin] || $time > [dict get $found $pin]} {
        dict set found $pin $time
      }
    }
    $paths finish
  }
  return $found
}

# Find the worst setup slack of the paths that a sink launches and captures
proc register_slacks {clock_pin} {
  set launch 1e9
  set capture 1e9
  set iterator [[$clock_pin instance] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {$pin eq $clock_pin} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set launch [expr {min($launch, $slack)}]
    } elseif {[get_property $pin direction] eq "input"} {
      set capture [expr {min($capture, $slack)}]
    }
  }
  $iterator finish
  return [list $launch $capture]
}

# Bring a clock's sink arrivals at SS inside a window
# Sinks later than the window lose a delay buffer from the highest chain
# whose sinks can all take it, and sinks earlier than the window get a
# delay buffer in front of the highest tree cell whose sinks can all take
# it. A move is made only where the paths that its sinks launch (for a
# delay) or capture (for a removal) have the buffer's delay and the setup
# reserve to spare, since the rotate processors' multiplier paths have
# none. Each round times the changed tree again. Nets without extracted
# parasitics count pin loads only until they are routed, so the window
# keeps a few ps inside the limits. The changed nets are returned, to be
# routed again.
proc trim_clock_skew {clock low high {buffer_delay 17.0} {setup_reserve 10.0} {rounds 3}} {
  set block [ord::get_db_block]
  set touched {}
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set latency [dict create]
    set cells_of [dict create]
    set below [dict create]
    set launch_slack [dict create]
    set capture_slack [dict create]
    dict for {pin time} [late_arrivals $clock SS] {
      set iterm [sta::sta_to_db_pin $pin]
      set key [$iterm getId]
      dict set latency $key $time
      lassign [register_slacks $pin] launch capture
      dict set launch_slack $key $launch
      dict set capture_slack $key $capture
      set cells [tree_cells_above $iterm]
      dict set cells_of $key $cells
      foreach inst $cells {
        dict lappend below $inst $key
      }
    }
    set first_latest [tcl::mathfunc::max {*}[dict values $latency]]
    set first_earliest [tcl::mathfunc::min {*}[dict values $latency]]

    # Plan the moves on the measured arrivals
    set moves {}
    set moved [dict create]
    for {set step 0} {$step < 50} {incr step} {
      set latest -1e9
      set earliest 1e9
      dict for {key value} $latency {
        if {$value > $latest} {
          set latest $value
          set late_key $key
        }
        if {$value < $earliest} {
          set earliest $value
          set early_key $key
        }
      }
      set move ""
      if {$latest > $high} {
        foreach inst [dict get $cells_of $late_key] {
          if {![string match delaybuf_* [$inst getName]] && ![string match */delaybuf_* [$inst getName]]} {
            continue
          }
          if {[dict exists $moved $inst] || [llength [[[tree_cell_input $inst] getNet] getITerms]] != 2} {
            continue
          }
          set keys [dict get $below $inst]
          if {[tcl::mathfunc::min {*}[lmap key $keys {dict get $latency $key}]] - $buffer_delay >= $low
              && [tcl::mathfunc::min {*}[lmap key $keys {dict get $capture_slack $key}]] >= $buffer_delay + $setup_reserve} {
            set move [list remove $inst -$buffer_delay]
            break
          }
        }
      }
      if {$move eq "" && $earliest < $low} {
        foreach inst [lrange [dict get $cells_of $early_key] 1 end] {
          if {[dict exists $moved $inst]} {
            continue
          }
          set keys [dict get $below $inst]
          if {[tcl::mathfunc::max {*}[lmap key $keys {dict get $latency $key}]] + $buffer_delay <= $high
              && [tcl::mathfunc::min {*}[lmap key $keys {dict get $launch_slack $key}]] >= $buffer_delay + $setup_reserve} {
            set move [list add $inst $buffer_delay]
            break
          }
        }
      }
      if {$move eq ""} {
        break
      }
      lassign $move action inst shift
      dict set moved $inst 1
      lappend moves [list $action $inst]
      foreach key [dict get $below $inst] {
        dict set latency $key [expr {[dict get $latency $key] + $shift}]
      }
    }
    puts [format "Clock skew round %d, %s: %.1f to %.1f ps, %d moves planned" $round $clock \
      $first_earliest $first_latest [llength $moves]]
    if {[llength $moves] == 0} {
      break
    }

    # Apply the moves
    foreach move $moves {
      lassign $move action inst
      set name [$inst getName]
      set input_net [[tree_cell_input $inst] getNet]
      if {$action eq "remove"} {
        set output_net [[$inst findITerm Y] getNet]
        foreach load [$output_net getITerms] {
          if {[$load isInputSignal]} {
            $load disconnect
            $load connect $input_net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        lappend touched [$input_net getName]
        puts "  removed $name"
      } else {
        incr added
        set input [tree_cell_input $inst]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] skewbuf_${clock}_$added]
        set net [odb::dbNet_create $block skewbuf_${clock}_${added}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $net
        $input disconnect
        $input connect $net
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend touched [$input_net getName] [$net getName]
        puts "  added a delay buffer in front of $name"
      }
    }
  }
  return [lsort -unique $touched]
}


# Delay the early gated groups of a clock as a whole
# The earliest sinks of the core clock are whole gated groups: in run
# clock_trials the rotate processors' gated registers (325 to 374 ps at
# SS) and two of the basis unit's half-word groups (332 to 343 ps). A
# buffer in front of a top clock gate, one with no gate above it, delays
# every register below it by the same amount, so the paths inside the
# group keep their relative clock; a buffer lower in the tree cost the
# rotate multiplier paths 12 ps there, since it moved their launching
# registers against their capturing ones. A top gate gets the buffer when
# its earliest sink is before low and its latest stays by high with the
# buffer's delay. Returns the inserted buffers.
proc delay_early_gates {clock low high buffer_cell buffer_delay} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set window [dict create]
  dict for {pin time} [late_arrivals $clock SS] {
    set gate ""
    foreach cell [tree_cells_above [sta::sta_to_db_pin $pin]] {
      if {[string match ICG* [[$cell getMaster] getName]]} {
        set gate $cell
        break
      }
    }
    if {$gate eq ""} {
      continue
    }
    set name [$gate getName]
    if {[dict exists $window $name]} {
      lassign [dict get $window $name] gate earliest latest
      dict set window $name [list $gate [expr {min($earliest, $time)}] [expr {max($latest, $time)}]]
    } else {
      dict set window $name [list $gate $time $time]
    }
  }
  set inserted {}
  dict for {name record} $window {
    lassign $record gate earliest latest
    if {$earliest >= $low || $latest + $buffer_delay > $high} {
      continue
    }
    lassign [$gate getLocation] x y
    set index [llength $inserted]
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $name/CLK] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco1_gate_delay_$index -net_name eco1_gate_delay_${index}_net
    lappend inserted [[net_driver [[$gate findITerm CLK] getNet]] getInst]
    puts [format "  %s: sinks %.1f to %.1f ps, delayed" $name $earliest $latest]
  }
  return $inserted
}

# Useful skew: advance the launching registers of failing setup paths
# In run signoff_third the worst setup paths at SS started at rotate
# processor 1's operand registers, which the tree builder had put behind
# two delay buffers below the processor's top gate, and ended at its
# partial-product registers on the gate's own branch. With both buffers
# removed and the net routed, setup at SS read +2.4 ps where it had read
# -13.7 ps, and hold did not move, since the operand registers' own short
# paths stay inside the branch (run clock_trials, section Operand branch
# of rotate processor 1). This step makes that move wherever it holds: for
# each endpoint below the target at SS, the delay buffers of the chain
# above its launching register are tried from the register upward, where
# the buffer's input net has at most four loads, so that the moved loads
# slow no wide net. A buffer is removed, its loads moved to its input net,
# and the design is timed again; the removal stands only where every sink
# below it keeps its late arrival at SS at or above low (the skew window),
# the paths that those sinks capture keep setup_reserve of setup slack at
# SS, and the paths that they launch keep hold_reserve of hold slack at
# every corner. Otherwise the buffer gets its loads back, and its routed
# nets stand. A trial on the timing before the move would have to take the
# buffer's SS delay off the hold slack of every corner, and kept both
# buffers of that branch. Each pass moves a sink once. The removal is made
# in the database, so no resizer command may follow before the parasitics
# are estimated again (EST-0104). The changed nets are returned.
proc detach_clock_buffer {inst} {
  set input_net [[tree_cell_input $inst] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach load [$output_net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
      $load disconnect
      $load connect $input_net
    }
  }
  est::estimate_parasitic_net [get_nets [$input_net getName]]
  sta::delays_invalid
  return [list $inst $output_net $loads $input_net]
}

# Take a detached buffer out, or give it its loads back
proc remove_detached_buffer {record} {
  lassign $record inst output_net loads input_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  est::estimate_parasitic_net [get_nets [$input_net getName]]
  sta::delays_invalid
}

proc restore_clock_buffer {record} {
  lassign $record inst output_net loads input_net
  foreach load $loads {
    $load disconnect
    $load connect $output_net
  }
  est::estimate_parasitic_net [get_nets [$input_net getName]]
  est::estimate_parasitic_net [get_nets [$output_net getName]]
  sta::delays_invalid
}

proc register_hold_launch {clock_pin} {
  set launch 1e9
  set iterator [[$clock_pin instance] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {$pin eq $clock_pin || [get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack ne ""} {
      set launch [expr {min($launch, $slack)}]
    }
  }
  $iterator finish
  return $launch
}

proc advance_launches {clock low target setup_reserve hold_reserve {passes 4}} {
  set touched {}
  set removed_total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set pin_of [dict create]
    set cells_of [dict create]
    set below [dict create]
    dict for {pin time} [late_arrivals $clock SS] {
      set iterm [sta::sta_to_db_pin $pin]
      set key [$iterm getId]
      dict set pin_of $key $pin
      set cells [tree_cells_above $iterm]
      dict set cells_of $key $cells
      foreach inst $cells {
        dict lappend below $inst $key
      }
    }
    set launches {}
    set failing 0
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                    -slack_max $target] {
      incr failing
      # The startpoint is the launching register's output pin
      set start [sta::sta_to_db_pin [get_property $path startpoint]]
      if {$start eq "NULL" || $start eq ""} {
        continue
      }
      foreach iterm [[$start getInst] getITerms] {
        set key [$iterm getId]
        if {[dict exists $pin_of $key] && $key ni $launches} {
          lappend launches $key
        }
      }
    }
    set done [dict create]
    set removed 0
    foreach key $launches {
      if {[dict exists $done $key]} {
        continue
      }
      foreach inst [lreverse [dict get $cells_of $key]] {
        set name [$inst getName]
        if {![string match delaybuf_* $name] && ![string match */delaybuf_* $name]} {
          continue
        }
        if {[llength [[[tree_cell_input $inst] getNet] getITerms]] > 5} {
          continue
        }
        set keys [dict get $below $inst]
        if {[llength [lmap k $keys {if {[dict exists $done $k]} {set k} else continue}]] > 0} {
          continue
        }
        set record [detach_clock_buffer $inst]
        sta::worst_slack_cmd max
        set earliest 1e9
        set capture 1e9
        set hold 1e9
        foreach k $keys {
          set pin [dict get $pin_of $k]
          set arrivals [latest_clock_arrival $pin $clock SS]
          set earliest [expr {min($earliest, $arrivals)}]
          lassign [register_slacks $pin] launch_slack capture_slack
          set capture [expr {min($capture, $capture_slack)}]
          set hold [expr {min($hold, [register_hold_launch $pin])}]
        }
        set kept [expr {$earliest >= $low && $capture >= $setup_reserve && $hold >= $hold_reserve}]
        puts [format "  %s: %d sinks, then from %.1f ps, capture setup %.1f ps, launch hold %.1f ps: %s" \
          $name [llength $keys] $earliest $capture $hold [expr {$kept ? "removed" : "put back"}]]
        foreach k $keys {
          dict set done $k 1
        }
        if {$kept} {
          remove_detached_buffer $record
          lappend touched [[lindex $record end] getName]
          incr removed
          break
        }
        restore_clock_buffer $record
      }
    }
    incr removed_total $removed
    puts [format "Launch advance pass %d, %s: %d endpoints below %.1f ps, %d launching sinks, %d buffers removed" \
      $pass $clock $failing $target [llength $launches] $removed]
    if {$removed == 0} {
      break
    }
  }
  puts "Delay buffers removed above launching registers: $removed_total"
  return [lsort -unique $touched]
}

# Find the late arrival of a clock at one sink at one corner, in ps
proc latest_clock_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  set found -1e9
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_corner path_clock mark]
        || $path_clock ne $clock || $path_corner ne $corner} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set found [expr {max($found, ([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12)}]
  }
  $paths finish
  return $found
}

# Give each distant load of a slow tie net a tie cell of its own
# In run signoff_third seven of the 22 pins over the transition limit were
# inputs in the back-substitution unit on one tie-low net, net21: one
# TIELOx1 drove 18 constant inputs over a pin box of 97 um, up to 117 ps
# at SS. repair_design does not buffer a tie cell's net, and a constant's
# transition is checked like any other. Here every load of a tie net with
# a pin over the limit at any corner, other than the load nearest the tie
# cell, gets a new tie cell of the same master placed at it, as the
# resizer's repair_tie_fanout does for every tie cell of a master. The new
# cells are returned, to be legalized and their nets estimated.
proc split_tie_nets {limit prefix} {
  set block [ord::get_db_block]
  set created {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      set loads {}
      set slow 0
      lassign [$inst getLocation] tie_x tie_y
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load_inst [$iterm getInst]
        set pin [get_pins [$load_inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] > $limit} {
          set slow 1
        }
        lassign [$load_inst getLocation] x y
        lappend loads [list [expr {abs($x - $tie_x) + abs($y - $tie_y)}] $iterm $x $y]
      }
      if {!$slow || [llength $loads] < 2} {
        continue
      }
      set loads [lsort -real -index 0 $loads]
      foreach load [lrange $loads 1 end] {
        lassign $load distance iterm x y
        set index [llength $created]
        set tie [odb::dbInst_create $block $master ${prefix}_$index]
        set tie_net [odb::dbNet_create $block ${prefix}_net_$index]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
        $iterm disconnect
        $iterm connect $tie_net
        lappend created $tie
      }
      puts [format "Tie net %s of %s: %d loads given tie cells of their own" [$net getName] \
        [$inst getName] [expr {[llength $loads] - 1}]]
    }
  }
  global_connect
  return $created
}
