# Useful-skew trial: take delay buffers off a launching branch
#
# Reads build/flow/eco.odb with the SPEF of ECO round 2 at SS and FF,
# removes each delay buffer named in REMOVE (its loads move to its input
# net), and reports the slack at SS and FF, the core clock's sink window,
# and the worst setup and hold paths. Changed nets carry placement
# estimates. Run from the repository root.

set flow_corners {SS FF}
source flow/setup.tcl
source flow/eco_procs.tcl
read_db build/flow/eco.odb
setup_design
read_flow_constraints
estimate_parasitics -placement
foreach corner $flow_corners {
  read_spef -corner $corner build/flow/eco2.spef
}
set block [ord::get_db_block]

proc summary {label} {
  set arrivals [late_arrivals core_clk SS]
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

summary before
set touched {}
foreach name [split $::env(REMOVE) " "] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "No cell $name"
  }
  set input_net [[$inst findITerm A] getNet]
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
  puts "Removed $name"
}
foreach name $touched {
  est::estimate_parasitic_net [get_nets $name]
}
sta::delays_invalid
summary removed
report_checks -path_delay max -group_path_count 4 -format end -digits 1
report_checks -path_delay min -group_path_count 4 -format end -digits 1 -corner FF
