# Clock gate group trial on the routed database
#
# Delays whole clock-gate groups of the core clock by a buffer in front of
# each listed gate's clock pin, then trims the latest delay chains, and
# reports the sink window, skew and slack after each step, and the clocks
# of the worst setup paths. GATES lists the gates, BUF names the buffer.
# Run from the repository root on build/flow/routed.odb and its
# extracted.spef. Changed nets carry placement estimates.

set flow_corners {SS FF}
source flow/setup.tcl
source flow/eco_procs.tcl
read_db build/flow/routed.odb
setup_design
read_flow_constraints
estimate_parasitics -placement
foreach corner $flow_corners {
  read_spef -corner $corner build/flow/extracted.spef
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Print the core clock's sink window and the slack at SS and FF
proc summary {label} {
  global sink_arrival
  set arrivals [late_arrivals core_clk SS]
  set sink_arrival [dict create]
  dict for {pin time} $arrivals {
    dict set sink_arrival [get_name [get_cells -of_objects $pin]] $time
  }
  set low [tcl::mathfunc::min {*}[dict values $arrivals]]
  set high [tcl::mathfunc::max {*}[dict values $arrivals]]
  set corners {}
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    lappend corners [format "%s setup %.1f TNS %.1f hold %.1f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts [format "Summary %-8s core_clk %.1f to %.1f ps, skew %.1f ps | %s" $label $low $high \
    [expr {$high - $low}] [join $corners " | "]]
}

# Print the launch and capture clock arrivals of the worst setup paths
proc worst_clocks {label} {
  global sink_arrival
  foreach path [find_timing_paths -path_delay max -group_path_count 6 -endpoint_path_count 1] {
    set start [get_name [get_cells -of_objects [get_property $path startpoint]]]
    set end [get_name [get_cells -of_objects [get_property $path endpoint]]]
    set launch [expr {[dict exists $sink_arrival $start] ? [dict get $sink_arrival $start] : -1}]
    set capture [expr {[dict exists $sink_arrival $end] ? [dict get $sink_arrival $end] : -1}]
    puts [format "Path %-8s %7.1f ps  %s (clock %.1f ps) to %s (clock %.1f ps)" $label \
      [get_property $path slack] $start $launch $end $capture]
  }
}

summary before
worst_clocks before

# Delay each listed gate's group
set count 0
foreach gate [split $::env(GATES) " "] {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    error "No clock gate $gate"
  }
  lassign [$inst getLocation] x y
  incr count
  insert_buffer -buffer_cell $::env(BUF) -load_pins [list $gate/CLK] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name groupbuf_$count -net_name groupbuf_${count}_net
}
summary delayed
worst_clocks delayed

# Trim the latest chains toward 394 ps
set trimmed [trim_clock_skew core_clk 0 394 17.0 10.0]
foreach name $trimmed {
  est::estimate_parasitic_net [get_nets $name]
}
sta::delays_invalid
summary trimmed
worst_clocks trimmed
