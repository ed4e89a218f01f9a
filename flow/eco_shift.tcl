# Routed ECO, last step, first session: Vt swaps for scan shift mode
#
# The flow times functional mode only, with scan_mode held low, so the
# reset bypass that scan_mode opens in qrd_reset_sync is never repaired:
# in shift mode each reset port reaches the synchronous resets straight,
# under the one-core-period bound of the reset constraints. In run
# clock_slew_eco that path, core_rst_n through the PIM link's FIFO reset
# chain into the back-substitution unit's overrun counters, failed sign-off
# by 17.6 ps at SS, and on the first round's parasitics of run release_1_3
# it read -12.5 ps. This session times shift mode at SS on round 2's
# extracted parasitics and swaps the cells of every path below 15 ps to
# SLVT, as the functional swaps do. The swaps change no footprint and no
# wire. It saves only the list of swaps; the functional session that
# follows applies them, takes back any that leave a functional path below
# its hold target, and writes the database.

set flow_corners {SS}
source flow/setup.tcl
source flow/clock_nets.tcl
source flow/eco_procs.tcl

read_db $build_dir/eco2.odb
setup_design
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
read_spef $build_dir/eco2.spef
set block [ord::get_db_block]
set db [ord::get_db]

# Report shift setup at SS
proc report_shift {stage} {
  set line [format "SS  setup WNS %7.1f ps TNS %9.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts "Shift slack $stage: $line"
}

step "Timing shift mode"
report_shift eco_shift_before

# Swap the cells of shift paths below 15 ps of setup at SS
# Delay cells, clock gates and hold pads keep their flavour. The swaps of
# this session and the functional one share the 26% ceiling.
step "Swapping failing shift paths to SLVT"
lassign [slvt_count] cells slvt
set slvt_ceiling [expr {int(0.26 * $cells)}]
set swaps [dict create]
for {set pass 1} {$pass <= 6} {incr pass} {
  # Read every path before the first swap, which frees them
  set names {}
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 15]
  foreach path $paths {
    foreach point [get_property $path points] {
      lappend names [get_full_name [get_property $point pin]]
    }
  }
  set swapped 0
  foreach name [lsort -unique $names] {
    if {![string match */* $name] || $slvt >= $slvt_ceiling} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base vt] || [string match HB* $master]
        || [string match ICG* $master] || [string match -nocase *hold* [$inst getName]]} {
      continue
    }
    set faster [$db findMaster ${base}SL]
    if {$faster eq "NULL"} {
      continue
    }
    if {![dict exists $swaps [$inst getName]]} {
      dict set swaps [$inst getName] $master
    }
    $inst swapMaster $faster
    incr slvt
    incr swapped
  }
  puts [format "Shift swap pass %d: %d endpoints below 15 ps, %d cells swapped, SLVT %.1f%%" \
    $pass [llength $paths] $swapped [expr {100.0 * $slvt / $cells}]]
  if {$swapped == 0} {
    break
  }
}
report_shift eco_shift_swapped

# Hand the swaps to the functional session, one Tcl list a line, which
# keeps the escapes of the names
set file [open $build_dir/eco_shift_swaps.txt w]
dict for {name master} $swaps {
  puts $file [list $name $master [[[$block findInst $name] getMaster] getName]]
}
close $file
puts "Saved $build_dir/eco_shift_swaps.txt with [dict size $swaps] swaps"
step "Finished"
