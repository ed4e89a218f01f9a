# Routed ECO, last step: Vt swaps on the second round's extracted parasitics
# The swaps change no wire, so the saved database keeps the second
# round's routes as the router wrote them.

set flow_corners {SS TT FF}
source flow/setup.tcl
source flow/clock_nets.tcl
source flow/eco_procs.tcl

read_db $build_dir/eco2.odb
setup_design
read_flow_constraints
read_routed_parasitics $build_dir/eco2.spef
set block [ord::get_db_block]
set db [ord::get_db]

# Swap one cell to SLVT and remember its old master
# Delay cells, clock gates and hold pads keep their flavour, so that no
# hold repair is undone.
proc swap_to_slvt {inst} {
  global db swaps slvt slvt_ceiling
  set master [[$inst getMaster] getName]
  if {$slvt >= $slvt_ceiling || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base vt]
      || [string match HB* $master] || [string match ICG* $master]
      || [string match -nocase *hold* [$inst getName]]} {
    return 0
  }
  set faster [$db findMaster ${base}SL]
  if {$faster eq "NULL"} {
    return 0
  }
  if {![dict exists $swaps [$inst getName]]} {
    dict set swaps [$inst getName] $master
  }
  $inst swapMaster $faster
  incr slvt
  return 1
}

# Apply the shift mode swaps of the session before
# They join the functional swaps, so the hold check below can take them
# back too.
step "Applying the shift mode swaps"
lassign [slvt_count] cells slvt
set slvt_ceiling [expr {int(0.26 * $cells)}]
set swaps [dict create]
set shift_swaps {}
set file [open $build_dir/eco_shift_swaps.txt]
while {[gets $file line] >= 0} {
  lassign $line name old_master new_master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old_master} {
    error "Shift swap of $name does not fit the database: $line"
  }
  if {![swap_to_slvt $inst]} {
    error "Shift swap of $name cannot be applied: $line"
  }
  lappend shift_swaps $name
}
close $file
puts "Shift mode swaps applied: [llength $shift_swaps]"

# Swap the cells of paths below 2 ps of setup at SS
# The flavours share footprints and pins, so every route stands.
step "Swapping failing setup paths to SLVT"
for {set pass 1} {$pass <= 8} {incr pass} {
  # Read every path before the first swap, which frees them
  set names {}
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 2]
  foreach path $paths {
    foreach point [get_property $path points] {
      lappend names [get_full_name [get_property $point pin]]
    }
  }
  set swapped 0
  foreach name [lsort -unique $names] {
    if {[string match */* $name]} {
      incr swapped [swap_to_slvt [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]]
    }
  }
  puts [format "Setup swap pass %d: %d endpoints below 2 ps, %d cells swapped, SLVT %.1f%%" \
    $pass [llength $paths] $swapped [expr {100.0 * $slvt / $cells}]]
  if {$swapped == 0} {
    break
  }
}

# Swap the drivers of data pins over the 80 ps limit at SS
step "Swapping drivers of slow data pins to SLVT"
set swapped 0
foreach name [slow_pins SS 80] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver ne "NULL"} {
    incr swapped [swap_to_slvt [$driver getInst]]
  }
}
puts "Drivers of slow pins swapped: $swapped"

# Take back the swaps on paths below 8 ps of hold in any corner
step "Checking hold after the swaps"
for {set pass 1} {$pass <= 4} {incr pass} {
  set names {}
  set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 8]
  foreach path $paths {
    foreach point [get_property $path points] {
      lappend names [get_full_name [get_property $point pin]]
    }
  }
  set restored 0
  foreach name [lsort -unique $names] {
    if {![string match */* $name]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
    if {[dict exists $swaps [$inst getName]] && [string match *_SL [[$inst getMaster] getName]]} {
      $inst swapMaster [$db findMaster [dict get $swaps [$inst getName]]]
      dict unset swaps [$inst getName]
      incr slvt -1
      incr restored
    }
  }
  puts "Hold pass $pass: [llength $paths] endpoints below 8 ps, $restored swaps taken back"
  if {$restored == 0} {
    break
  }
}
puts "Cells swapped to SLVT: [dict size $swaps]"
set kept 0
foreach name $shift_swaps {
  if {[dict exists $swaps $name]} {
    incr kept
  }
}
puts "Shift mode swaps kept: $kept of [llength $shift_swaps]"

# Keep the core clock's sink spread inside the skew limit at SS
# In run release_1_3 the core clock's sinks spread over 56.3 ps at SS on
# the views' parasitics, against the limit of 55.5 ps (5% of the period):
# the earliest, 336.3 to 340.6 ps, were the operand registers of the
# second rotate processor on four SLVT leaf buffers, and the latest,
# 392.6 ps, the read data registers of the register interface, whose leaf
# buffers are SLVT already. Here each leaf buffer all of whose sinks arrive
# more than the target before the latest sink is swapped to LVT, and then
# to RVT while its sinks still arrive too early. A swap stands only if its
# sinks stay at or before the latest sink, their clock pins stay at or
# under the larger of their transition before and 56 ps, the worst setup
# slack at SS stays at or above the smaller of its value before and 2 ps,
# and the worst hold slack at each corner at or above the smaller of its
# value before and 8 ps. The swaps keep every footprint and every wire.
proc corner_slack {corner kind} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]]
}
proc pin_slews {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc narrow_clock_spread {clock target} {
  global db swaps flow_corners
  set arrivals [late_arrivals $clock SS]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  puts [format "%s sinks at SS: %.1f to %.1f ps, spread %.1f ps" $clock $earliest $latest \
    [expr {$latest - $earliest}]]
  # Group the sinks by leaf buffer
  set sinks_of [dict create]
  set early [dict create]
  dict for {pin time} $arrivals {
    set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set name [[$driver getInst] getName]
    dict lappend sinks_of $name $pin
    if {$time < $latest - $target} {
      dict set early $name 1
    }
  }
  set setup_floor [expr {min([corner_slack SS max], 2.0)}]
  set hold_floor [dict create]
  foreach corner $flow_corners {
    dict set hold_floor $corner [expr {min([corner_slack $corner min], 8.0)}]
  }
  set changed 0
  foreach name [dict keys $early] {
    set inst [[ord::get_db_block] findInst $name]
    set original [[$inst getMaster] getName]
    if {![regexp {^(BUF.*_ASAP7_75t_)SL$} $original -> base]} {
      puts "  $name ($original): not an SLVT buffer, left"
      continue
    }
    set pins [dict get $sinks_of $name]
    set slew_limit [expr {max([pin_slews $pins], 56.0)}]
    set kept $original
    foreach flavour {L R} {
      $inst swapMaster [$db findMaster ${base}$flavour]
      set now [late_arrivals $clock SS]
      set times [lmap pin $pins {dict get $now $pin}]
      set first [tcl::mathfunc::min {*}$times]
      set last [tcl::mathfunc::max {*}$times]
      set slew [pin_slews $pins]
      set setup [corner_slack SS max]
      set ok [expr {$last <= $latest && $slew <= $slew_limit && $setup >= $setup_floor}]
      foreach corner $flow_corners {
        if {[corner_slack $corner min] < [dict get $hold_floor $corner]} {
          set ok 0
        }
      }
      puts [format "  %s as %s%s: sinks %.1f to %.1f ps, slew %.1f ps, setup at SS %.1f ps: %s" \
        $name $base $flavour $first $last $slew $setup [expr {$ok ? "kept" : "taken back"}]]
      if {!$ok} {
        $inst swapMaster [$db findMaster $kept]
        break
      }
      set kept ${base}$flavour
      if {$first >= $latest - $target} {
        break
      }
    }
    if {$kept ne $original} {
      if {![dict exists $swaps $name]} {
        dict set swaps $name $original
      }
      incr changed
    }
  }
  set arrivals [late_arrivals $clock SS]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  puts [format "%s sinks at SS after %d leaf swaps: %.1f to %.1f ps, spread %.1f ps" $clock $changed \
    $earliest $latest [expr {$latest - $earliest}]]
}
step "Narrowing the core clock's spread"
narrow_clock_spread core_clk 53.5

# Report on the same parasitics, since no wire changed
report_corners eco
report_slew_counts eco
lassign [slvt_count] cells slvt
puts [format "Cells: %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# Apply the swaps to a fresh copy of the routed database
# Extraction drops the router's patches from the database in memory, so
# the swaps go onto a copy read again from the file, which keeps them.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $build_dir/eco2.odb
set routed_block [[$routed_db getChip] getBlock]
dict for {name master} $swaps {
  set inst [$routed_block findInst $name]
  set cell [$routed_db findMaster [[[$block findInst $name] getMaster] getName]]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "Swap of $name cannot be applied to the routed database"
  }
  $inst swapMaster $cell
}
odb::write_db $routed_db $build_dir/eco.odb
puts "Saved $build_dir/eco.odb with [dict size $swaps] swaps on $build_dir/eco2.odb"
step "Finished"
