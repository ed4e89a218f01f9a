# Clock skew trim on the routed tree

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
