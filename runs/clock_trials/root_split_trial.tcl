# Gated root nets split after the leaf split

source flow/setup.tcl
source flow/clock_nets.tcl
source scripts/targets.tcl

read_db $build_dir/cts_tree.odb
setup_design
read_flow_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Input pins of clock tree cells over a slew limit, by net
proc slow_tree_nets {limit} {
  global build_dir
  set nets [dict create]
  set_max_transition $limit [current_design]
  set file $build_dir/reports/root_split_slew.rpt
  report_check_types -max_slew -violators -max_count 1000000 -no_line_splits > $file
  set report [open $file]
  set lines [split [read $report] "\n"]
  close $report
  foreach line $lines {
    if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)$} $line -> name slew]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {![dict exists $nets $net] || $slew > [dict get $nets $net]} {
      dict set nets $net $slew
    }
  }
  set_max_transition 80 [current_design]
  return $nets
}

# Latest and earliest arrival at the core clock's register clock pins
proc core_arrivals {} {
  set latest 0
  set earliest 1e9
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  return [list $earliest $latest]
}

# Halve the loads across their longer side until each group lies within reach of its middle
proc load_groups {loads reach} {
  set count [llength $loads]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load iterm x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle_x [expr {$sum_x / $count}]
  set middle_y [expr {$sum_y / $count}]
  set farthest 0
  set xs {}
  set ys {}
  foreach load $loads {
    lassign $load iterm x y
    set farthest [expr {max($farthest, abs($x - $middle_x) + abs($y - $middle_y))}]
    lappend xs $x
    lappend ys $y
  }
  if {$farthest <= $reach || $count == 1} {
    return [list [list $middle_x $middle_y $loads]]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {$count / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $reach] \
    [load_groups [lrange $sorted $half end] $reach]]
}

# Measure before
set before [slow_tree_nets 50]
lassign [core_arrivals] early_before late_before
puts [format "Before: %d clock nets with a tree input over 50 ps; core clock sinks %.1f to %.1f ps" \
  [dict size $before] $early_before $late_before]
dict for {net slew} $before {
  puts [format "  %-70s %3d loads, %.1f ps" [$net getName] [expr {[llength [$net getITerms]] - 1}] $slew]
}

# Give each group of a slow net's loads a buffer of its own
set reach [expr {round(2 * $target(leaf_reach_um) * $dbu)}]
set added 0
dict for {net slew} $before {
  if {[llength [$net getITerms]] <= 5} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set groups [load_groups $loads $reach]
  foreach group $groups {
    lassign $group x y members
    incr added
    set pins [lmap member $members {
      set iterm [lindex $member 0]
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net [$net getName] -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkroot_$added -net_name clkroot_${added}_net
  }
  puts [format "  %s: %d loads in %d groups" [$net getName] [llength $loads] [llength $groups]]
}
puts "Buffers added: $added (not legalized)"

# Measure after
estimate_parasitics -placement
set after [slow_tree_nets 50]
lassign [core_arrivals] early_after late_after
puts [format "After: %d clock nets with a tree input over 50 ps; core clock sinks %.1f to %.1f ps" \
  [dict size $after] $early_after $late_after]
dict for {net slew} $after {
  puts [format "  %-70s %3d loads, %.1f ps" [$net getName] [expr {[llength [$net getITerms]] - 1}] $slew]
}
