# Skew trim trial on the routed database

set flow_corners {SS FF}
source flow/setup.tcl
source flow/eco_procs.tcl

# Read the routed database and its extracted parasitics
read_db build/flow/routed.odb
setup_design
read_flow_constraints
foreach corner $flow_corners {
  read_spef -corner $corner build/flow/extracted.spef
}

# Trim the core clock toward 347 to 396 ps
# SETUP_RESERVE=-1000 lets every move through, whatever it costs setup.
set setup_reserve 10.0
if {[info exists ::env(SETUP_RESERVE)]} {
  set setup_reserve $::env(SETUP_RESERVE)
}
set before [late_arrivals core_clk SS]
puts [format "Before: %.1f to %.1f ps over %d sinks" [tcl::mathfunc::min {*}[dict values $before]] \
  [tcl::mathfunc::max {*}[dict values $before]] [dict size $before]]
set touched [trim_clock_skew core_clk 347 396 17.0 $setup_reserve]
set after [late_arrivals core_clk SS]
puts [format "After: %.1f to %.1f ps, %d nets to route again" [tcl::mathfunc::min {*}[dict values $after]] \
  [tcl::mathfunc::max {*}[dict values $after]] [llength $touched]]

# Report the cost in setup and hold
report_checks -path_delay max -group_path_count 8 -format end -digits 1
report_tns -digits 1
report_worst_slack -min -digits 3
