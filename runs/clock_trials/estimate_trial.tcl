# Clock wire estimates against extraction at the core clock's root
#
# Reads the routed database of run signoff_third (build/flow/routed.odb)
# with its extracted SPEF (build/flow/extracted.spef) at SS and FF, and
# reports the root's input slew and output arrival, the arrival at
# delaybuf_73_core_clk and the core clock's sink window at SS, first as
# extracted, then with the two nets of the core clock's second pin buffer
# (clkpin_core_clk_133950) estimated on placement; then moves the pin
# buffer toward the root and sizes it. CLOCK_RC=M5 estimates clock wires
# with M5's values (set_wire_rc -clock -layer M5); otherwise the
# platform's clock values stand. Run from the repository root.

set flow_corners {SS FF}
source flow/setup.tcl
source flow/clock_nets.tcl
source flow/eco_procs.tcl
read_db $build_dir/routed.odb
setup_design
read_flow_constraints
if {[info exists ::env(CLOCK_RC)] && $::env(CLOCK_RC) eq "M5"} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement
read_routed_parasitics $build_dir/extracted.spef
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
set pin_buffer [$block findInst clkpin_core_clk_133950]
set nets [list [[$pin_buffer findITerm A] getNet] [[$pin_buffer findITerm Y] getNet]]

proc measure {label {estimate 1}} {
  global nets
  if {$estimate} {
    foreach net $nets {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
  sta::delays_invalid
  set arrivals [dict values [late_arrivals core_clk SS]]
  puts [format "%-28s root input slew %.1f ps, root output %.1f ps, delaybuf_73 output %.1f ps, sinks %.1f to %.1f ps" \
    $label [get_property [get_pins clkbuf_0_core_clk/A] slew_max] \
    [get_property [get_pins clkbuf_0_core_clk/Y] arrival_max_rise] \
    [get_property [get_pins delaybuf_73_core_clk/Y] arrival_max_rise] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

measure "extracted" 0
measure "as placed"
# Places between the first pin buffer at (137.6, 225.4) and the root at
# (75.3, 106.1): the middle of the straight line, the middle of the path
# down and then across, and a third and two thirds along the line
foreach {label x y} {diag 106.5 165.8 lmid 137.6 134.6 third 116.8 185.6 twothird 96.0 146.0} {
  foreach master {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} {
    $pin_buffer swapMaster [$db findMaster $master]
    $pin_buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    measure "$label $master"
  }
}
