# Leaf reach budget

# Each leaf driver of the clock tree drives SINKS register clock pins
# spread evenly along a path of REACH um, the distance from the driver to
# its farthest sink. Routed leaf nets of run signoff_fourth carry a median
# of WIRE_RATIO times their reach in wire, so the wire beside the path is
# added as capacitance along it. The search finds the longest reach whose
# farthest sink stays within the clock slew limit at each corner.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out_file [expr {[info exists ::env(OUT)] ? $::env(OUT) : "leaf_budget.txt"}]
set work_dir [file dirname [file normalize $out_file]]
set sinks [expr {[info exists ::env(SINKS)] ? $::env(SINKS) : 24}]
set wire_ratio 3.1
set input_slew 45.0
set slew_limit 50.0
set drivers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set sink_cell SDFHx1_ASAP7_75t_L
set corners {SS TT FF}

# Leaf wire on M2 and M3, weighted by their shares of the routed leaf wire
# of run signoff_fourth (14,148 and 21,657 um), at the flow's layer values
# in kohm and fF per um
set m2_share [expr {14148.0 / (14148.0 + 21657.0)}]
set ohm_per_um [expr {$m2_share * 4.62311e-02 + (1 - $m2_share) * 3.63251e-02}]
set ff_per_um [expr {$m2_share * 1.84542e-01 + (1 - $m2_share) * 1.53955e-01}]
puts [format "leaf_budget: wire %.1f ohm/um, %.3f fF/um, %d sinks, %.1f um of wire per um of reach" \
  [expr {$ohm_per_um * 1000}] $ff_per_um $sinks $wire_ratio]

# Write a comb of sinks along the path
proc write_netlist {file driver} {
  global sinks sink_cell
  set stream [open $file w]
  puts $stream "module leaf (clk, d);\n  input clk;\n  input d;\n  wire leaf_clk;"
  puts $stream "  $driver driver (.A(clk), .Y(leaf_clk));"
  for {set index 1} {$index <= $sinks} {incr index} {
    puts $stream "  $sink_cell sink_$index (.CLK(leaf_clk), .D(d), .SE(d), .SI(d));"
  }
  puts $stream "endmodule"
  close $stream
}

proc write_spef {file reach} {
  global sinks wire_ratio ohm_per_um ff_per_um
  set segment [expr {double($reach) / $sinks}]
  set stream [open $file w]
  puts $stream "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"leaf\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"leaf_budget.tcl\""
  puts $stream "*VERSION \"1\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
  puts $stream "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
  puts $stream "*D_NET leaf_clk [expr {$reach * $wire_ratio * $ff_per_um}]\n*CONN\n*I driver:Y O"
  for {set index 1} {$index <= $sinks} {incr index} {
    puts $stream "*I sink_$index:CLK I"
  }
  puts $stream "*CAP"
  for {set index 1} {$index <= $sinks} {incr index} {
    puts $stream "$index leaf_clk:$index [expr {$segment * $wire_ratio * $ff_per_um}]"
  }
  puts $stream "*RES"
  set resistor 0
  for {set index 1} {$index <= $sinks} {incr index} {
    set from [expr {$index == 1 ? "driver:Y" : "leaf_clk:[expr {$index - 1}]"}]
    puts $stream "[incr resistor] $from leaf_clk:$index [expr {$segment * $ohm_per_um}]"
    puts $stream "[incr resistor] leaf_clk:$index sink_$index:CLK 0.001"
  }
  puts $stream "*END"
  close $stream
}

# Slew and delay at the farthest sink
proc far_sink {reach} {
  global work_dir
  write_spef $work_dir/leaf_budget.spef $reach
  read_spef $work_dir/leaf_budget.spef
  set pin [get_pins sink_[set ::sinks]/CLK]
  return [list [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
}

# Search each driver at each corner
set results {}
foreach corner $corners {
  foreach driver $drivers {
    sta::clear_sta
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_${corner}_nldm_220122.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    write_netlist $work_dir/leaf_budget.v $driver
    read_verilog $work_dir/leaf_budget.v
    link_design leaf
    create_clock -name leaf -period 1000 [get_ports clk]
    set_input_transition $input_slew [get_ports clk]
    set_timing_derate -late -cell_delay 1.11
    set_timing_derate -late -net_delay 1.05
    lassign [far_sink 1.0] short_slew short_delay
    set low 1.0
    set high 200.0
    lassign [far_sink $high] slew delay
    if {$slew <= $slew_limit} {
      error "$driver at $corner stays within $slew_limit ps up to $high um"
    }
    while {$high - $low > 0.5} {
      set middle [expr {($low + $high) / 2}]
      lassign [far_sink $middle] slew delay
      if {$slew <= $slew_limit} {
        set low $middle
      } else {
        set high $middle
      }
    }
    lassign [far_sink $low] slew delay
    lappend results [list $corner $driver $low $slew $delay $short_delay]
    puts [format "leaf_budget: %s %-22s reach %5.1f um, slew %.1f ps, delay %.1f ps (%.1f ps at 1 um)" \
      $corner $driver $low $slew $delay $short_delay]
  }
}

# Take the shortest reach, scaled to the routed result
# In run signoff_fifth a back-substitution leaf of 10 sinks and 25.7 um
# reach, routed on M2 to M4, reached 61.3 ps at TT, which this model
# gives only at 40.8 um. Routed reach is therefore taken as 0.63 of the
# model's.
set calibration 0.63
set shortest [tcl::mathfunc::min {*}[lmap result $results {lindex $result 2}]]
set budget [expr {floor($shortest * $calibration)}]
puts [format "leaf_budget: shortest reach %.1f um, budget %.0f um" $shortest $budget]

# Write the table
set stream [open $out_file w]
puts $stream "# corner driver reach_um slew_ps delay_ps delay_1um_ps"
foreach result $results {
  puts $stream [format "%s %s %.1f %.1f %.1f %.1f" {*}$result]
}
puts $stream "# budget_um $budget"
close $stream
puts "leaf_budget: wrote $out_file"
