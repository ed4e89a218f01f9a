# A repeater between the core clock's second pin buffer and the root
#
# Reads the routed database of run signoff_third (build/flow/routed.odb)
# with its extracted SPEF at SS and FF, with clock wires estimated on M5.
# Reports the root's input slew and output arrival, the arrival at
# delaybuf_73_core_clk and the core clock's sink window at SS with the pin
# buffer (clkpin_core_clk_133950) as a BUFx12f and a BUFx24, and then with
# a repeater driving the root alone, placed at 0.35, 0.5 and 0.65 of the
# way from the pin buffer to the root. Changed nets are estimated on
# placement. Run from the repository root.

set flow_corners {SS FF}
source flow/setup.tcl
source flow/clock_nets.tcl
source flow/eco_procs.tcl
read_db $build_dir/routed.odb
setup_design
read_flow_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_routed_parasitics $build_dir/extracted.spef
set block [ord::get_db_block]
set db [ord::get_db]
set pin_buffer [$block findInst clkpin_core_clk_133950]
set root [$block findInst clkbuf_0_core_clk]
set pin_net [[$pin_buffer findITerm Y] getNet]

proc measure {label nets} {
  foreach net $nets {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
  sta::delays_invalid
  set arrivals [dict values [late_arrivals core_clk SS]]
  puts [format "%-34s root input slew %.1f ps, root output %.1f ps, delaybuf_73 output %.1f ps, sinks %.1f to %.1f ps" \
    $label [get_property [get_pins clkbuf_0_core_clk/A] slew_max] \
    [get_property [get_pins clkbuf_0_core_clk/Y] arrival_max_rise] \
    [get_property [get_pins delaybuf_73_core_clk/Y] arrival_max_rise] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

measure "pin buffer's output net estimated" [list $pin_net]
foreach master {BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} {
  $pin_buffer swapMaster [$db findMaster $master]
  measure "pin buffer $master" [list $pin_net [[$pin_buffer findITerm A] getNet]]
}
$pin_buffer swapMaster [$db findMaster BUFx12f_ASAP7_75t_SL]
lassign [$pin_buffer getLocation] pin_x pin_y
lassign [$root getLocation] root_x root_y
set repeater [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] trial_repeater]
set repeater_net [odb::dbNet_create $block trial_repeater_net]
$repeater_net setSigType CLOCK
[$repeater findITerm A] connect $pin_net
[$repeater findITerm Y] connect $repeater_net
set root_input [$root findITerm A]
$root_input disconnect
$root_input connect $repeater_net
foreach fraction {0.35 0.5 0.65} {
  foreach master {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {
    $repeater swapMaster [$db findMaster $master]
    $repeater setLocation [expr {int($pin_x + $fraction * ($root_x - $pin_x))}] \
      [expr {int($pin_y + $fraction * ($root_y - $pin_y))}]
    $repeater setPlacementStatus PLACED
    measure "repeater at $fraction, $master" [list $pin_net $repeater_net]
  }
}
