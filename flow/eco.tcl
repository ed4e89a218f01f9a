# Setup repair on the routed database

set flow_corners {SS FF}
source flow/setup.tcl
source flow/extract.tcl

read_db $build_dir/routed.odb
setup_design
read_flow_constraints
extract_routed
report_stage eco_before

# Swap the cells of paths within 5 ps of failing to SLVT
# The three flavours share footprints and pins, so the routes stand as they
# are. Each pass needs one timing update on the extracted parasitics. The
# swaps stop short of the 28% SLVT ceiling with a margin of 2% of the cells.
step "Swapping failing paths to SLVT"
set block [ord::get_db_block]
set db [ord::get_db]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
}
set slvt_ceiling [expr {int(0.26 * $cells)}]
set swaps [dict create]
for {set pass 1} {$pass <= 12} {incr pass} {
  set swapped 0
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 5]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![string match */* [get_full_name $pin]]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base vt] || [string match HB* $master]
          || [string match ICG* $master]} {
        continue
      }
      set faster [$db findMaster ${base}SL]
      if {$faster eq "NULL" || $slvt >= $slvt_ceiling} {
        continue
      }
      $inst swapMaster $faster
      dict set swaps [$inst getName] [$faster getName]
      incr swapped
      incr slvt
    }
  }
  puts [format "Swap pass %d: %d failing endpoints, %d cells swapped, SLVT %.1f%% of %d cells" \
    $pass [llength $paths] $swapped [expr {100.0 * $slvt / $cells}] $cells]
  if {$swapped == 0} {
    break
  }
}

# Slow the short paths that miss hold
# Cells on a failing hold path go back to RVT where their setup slack can
# take it, which again keeps every route.
step "Swapping failing hold paths to RVT"
set setup_reserve 100
for {set pass 1} {$pass <= 4} {incr pass} {
  set swapped 0
  set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]

  # Collect the driver pins first, because a slack query after a swap
  # frees the paths (reading them afterwards crashed with signal 11)
  set drivers {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string match */* [get_full_name $pin]] && [get_property $pin direction] eq "output"} {
        lappend drivers [get_full_name $pin]
      }
    }
  }
  set failing [llength $paths]
  foreach name [lsort -unique $drivers] {
    set pin [get_pins $name]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack ne "INF" && $setup_slack < $setup_reserve} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> base vt] || [string match ICG* $master]} {
      continue
    }
    set slower [$db findMaster ${base}R]
    if {$slower eq "NULL"} {
      continue
    }
    $inst swapMaster $slower
    dict set swaps [$inst getName] [$slower getName]
    incr swapped
    if {$vt eq "SL"} {
      incr slvt -1
    }
  }
  puts [format "Hold swap pass %d: %d failing endpoints, %d cells swapped" $pass $failing $swapped]
  if {$swapped == 0} {
    break
  }
}

# Report and save
step "Reporting"

# Save the swaps on a fresh copy of the routed database
# Extraction drops the router's patches from the database in memory, and
# a database saved after it lost them (23,209 M2 minimum-area markers and
# the V1 enclosure markers at sign-off). The swaps are applied to a copy
# read again from the file, which keeps every patch.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $build_dir/routed.odb
set routed_block [[$routed_db getChip] getBlock]
dict for {name master} $swaps {
  set inst [$routed_block findInst $name]
  set cell [$routed_db findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "Swap of $name to $master cannot be applied to the routed database"
  }
  $inst swapMaster $cell
}
odb::write_db $routed_db $build_dir/eco.odb
puts "Saved $build_dir/eco.odb with [dict size $swaps] swaps on the routed database"
report_stage eco
report_worst_slack -min -digits 3
report_tns -min -digits 3
