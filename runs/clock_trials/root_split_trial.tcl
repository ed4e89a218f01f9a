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
# ROOT_FIX=level (the default) inserts a BUFx24 below the net's driver for
# each group, which adds a level. ROOT_FIX=copy keeps the level count: a
# buffer driver stays on the first group, moved to its middle, and a copy
# of it on the driver's own input net drives each other group. Nets driven
# by a cell other than a buffer are left as they are in that mode.
# ROOT_FIX=chain copies, for each other group, the whole chain of
# single-load buffers and clock gates above the driver, so that the
# copies hang on the first net above that has other loads too.
set mode [expr {[info exists ::env(ROOT_FIX)] ? $::env(ROOT_FIX) : "level"}]
if {$mode ni {level copy chain}} {
  error "ROOT_FIX must be level, copy or chain"
}

# The output and the clock input of a buffer or clock gate
proc clock_cell_pins {inst} {
  set name [[$inst getMaster] getName]
  if {[string match BUF* $name]} {
    return [list [$inst findITerm Y] [$inst findITerm A]]
  }
  if {[string match ICG* $name]} {
    return [list [$inst findITerm GCLK] [$inst findITerm CLK]]
  }
  return {}
}

# The driver and the single-load buffers and gates above it, top first
proc single_load_chain {driver} {
  set chain [list $driver]
  while 1 {
    set input [lindex [clock_cell_pins [lindex $chain 0]] 1]
    set net [$input getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set above [$net getFirstOutput]
    if {[llength $loads] != 1 || $above eq "NULL" || [clock_cell_pins [$above getInst]] eq {}} {
      return $chain
    }
    set chain [linsert $chain 0 [$above getInst]]
  }
}
puts "Root fix: $mode"
set reach [expr {round(2 * $target(leaf_reach_um) * $dbu)}]
set added 0
set skipped 0
dict for {net slew} $before {
  if {[llength [$net getITerms]] <= 5} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set master [$driver getMaster]
  if {$mode ne "level" && ![string match BUF* [$master getName]]} {
    incr skipped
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
  if {$mode eq "chain"} {
    set chain [single_load_chain $driver]
    set index 0
    foreach group $groups {
      lassign $group x y members
      if {$index == 0} {
        foreach inst $chain {
          $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        }
      } else {
        set upper_net [[lindex [clock_cell_pins [lindex $chain 0]] 1] getNet]
        foreach inst $chain {
          incr added
          set copy [odb::dbInst_create $block [$inst getMaster] clkroot_$added]
          lassign [clock_cell_pins $inst] output input
          # Other inputs (a gate's enable and test enable) join the same nets
          foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other ne "NULL" && [$iterm isInputSignal] && [$iterm getMTerm] ne [$input getMTerm]} {
              [$copy findITerm [[$iterm getMTerm] getName]] connect $other
            }
          }
          [$copy findITerm [[$input getMTerm] getName]] connect $upper_net
          set upper_net [odb::dbNet_create $block clkroot_${added}_net]
          $upper_net setSigType CLOCK
          [$copy findITerm [[$output getMTerm] getName]] connect $upper_net
          $copy setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
          $copy setPlacementStatus PLACED
        }
        foreach member $members {
          set iterm [lindex $member 0]
          $iterm disconnect
          $iterm connect $upper_net
        }
      }
      incr index
    }
    puts [format "  %s: %d loads in %d groups, chain of %d" [$net getName] [llength $loads] [llength $groups] [llength $chain]]
    continue
  }
  if {$mode eq "copy"} {
    set input_net [[$driver findITerm A] getNet]
    set index 0
    foreach group $groups {
      lassign $group x y members
      set location_x [expr {$x - [$master getWidth] / 2}]
      if {$index == 0} {
        $driver setLocation $location_x $y
      } else {
        incr added
        set copy [odb::dbInst_create $block $master clkroot_$added]
        set copy_net [odb::dbNet_create $block clkroot_${added}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm Y] connect $copy_net
        foreach member $members {
          set iterm [lindex $member 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation $location_x $y
        $copy setPlacementStatus PLACED
      }
      incr index
    }
    puts [format "  %s: %d loads in %d groups" [$net getName] [llength $loads] [llength $groups]]
    continue
  }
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
puts "Buffers added: $added (not legalized); slow nets not driven by a buffer, left: $skipped"

# Measure after
estimate_parasitics -placement
set after [slow_tree_nets 50]
lassign [core_arrivals] early_after late_after
puts [format "After: %d clock nets with a tree input over 50 ps; core clock sinks %.1f to %.1f ps" \
  [dict size $after] $early_after $late_after]
dict for {net slew} $after {
  puts [format "  %-70s %3d loads, %.1f ps" [$net getName] [expr {[llength [$net getITerms]] - 1}] $slew]
}
