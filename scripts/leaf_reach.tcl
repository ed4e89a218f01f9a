# Leaf reach of the clock tree

# The reach of a leaf net is the Manhattan distance from its driver's
# output pin to its farthest sink pin, as placed. leaf_reach returns
# {reach sinks net_name} for every leaf net of the given clock nets.
proc leaf_reach {leaf_nets} {
  set dbu [[ord::get_db_block] getDefUnits]
  set result {}
  foreach net $leaf_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "Leaf net [$net getName] has no driver"
    }
    lassign [pin_center $driver] driver_x driver_y
    set reach 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr sinks
      lassign [pin_center $iterm] x y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    lappend result [list [expr {$reach / double($dbu)}] $sinks [$net getName]]
  }
  return $result
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Report the longest leaf of each clock against the budget
# Returns the number of leaf nets over it.
proc report_leaf_reach {budget} {
  set over 0
  foreach port {core_clk smp_clk fab_clk} {
    lassign [clock_net_classes $port] trunk_nets leaf_nets mixed_nets
    set reaches [lsort -real -decreasing -index 0 [leaf_reach $leaf_nets]]
    set port_over 0
    foreach entry $reaches {
      if {[lindex $entry 0] > $budget} {
        incr port_over
      }
    }
    lassign [lindex $reaches 0] longest sinks name
    puts [format "%-5s %-9s %4d leaf nets, longest reach %.1f um (%d sinks, %s), %d over %.1f um" \
      [expr {$port_over ? "FAIL" : "PASS"}] $port [llength $leaf_nets] $longest $sinks $name $port_over $budget]
    foreach entry [lrange $reaches 0 [expr {min($port_over, 10) - 1}]] {
      puts [format "      %.1f um, %d sinks: %s" {*}$entry]
    }
    incr over $port_over
  }
  return $over
}
