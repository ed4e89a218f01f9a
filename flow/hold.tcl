# Hold padding

# Pad every endpoint that misses hold with a delay cell in front of it
# A pass needs one timing update, where the resizer needs one for each
# endpoint. An endpoint is padded only where its setup slack can take the
# cell's late delay at SS, so that setup repair has nothing to undo.
# Parasitics are estimated from placement, or from the global routes once
# they exist; the cell names carry a prefix so that stages don't collide.
proc pad_hold_paths {passes {parasitics placement} {setup_reserve 150} {prefix hold_pad}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set hold_target 16
  set padded 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -$parasitics
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
        -slack_max $hold_target] {
      lappend endpoints [get_property $path endpoint]
    }
    set inserted 0
    set skipped 0
    foreach pin $endpoints {
      if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} {
        incr skipped
        continue
      }
      set setup_slack [get_property $pin slack_max]
      if {$setup_slack ne "INF" && $setup_slack < $setup_reserve} {
        incr skipped
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set location [$inst getLocation]
      incr padded
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R \
        -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins [list [get_full_name $pin]] \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name ${prefix}_$padded \
        -net_name ${prefix}_net_$padded
      incr inserted
    }
    puts [format "Hold padding pass %d: %d endpoints below %d ps, %d padded, %d left to the resizer" \
      $pass [llength $endpoints] $hold_target $inserted $skipped]
    if {$inserted == 0} {
      break
    }
  }
  detailed_placement
}
