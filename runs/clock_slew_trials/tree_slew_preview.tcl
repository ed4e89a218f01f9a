# Clock slew preview on a stage database (trial, not part of the flow)
set flow_corners {SS TT FF}
source flow/setup.tcl
source flow/clock_nets.tcl
source flow/eco_procs.tcl

read_db $::env(ODB)
setup_design
read_flow_constraints
estimate_clock_wires
estimate_parasitics -placement

proc count_over {label} {
  classify_clock_nets
  foreach corner {SS TT FF} {
    foreach limit {42 50} {
      set leaf [slow_clock_pins $corner leaf $limit]
      set trunk [slow_clock_pins $corner trunk $limit]
      puts [format "PREVIEW %s %s over %d: leaf %d trunk %d" $label $corner $limit [llength $leaf] [llength $trunk]]
    }
  }
  set worst 0
  set worst_pin ""
  foreach name [slow_pins SS 50] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $::clock_class [$net getName]]} continue
    set slew [get_property $pin slew_max]
    puts "  $label SS clock pin $name [dict get $::clock_class [$net getName]] $slew"
  }
}

count_over before
set before [snapshot_cells]
repair_clock_slew $before preview_split 42 42
count_over after
