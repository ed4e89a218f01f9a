# Clock tree

set flow_corners {SS FF}
source flow/setup.tcl

read_db $build_dir/placed.odb
setup_design
read_sdc constraints/flow.sdc
set block [ord::get_db_block]

# Open the hold buffer channels beside the SRAM pins
step "Removing the SRAM pin channel blockages"
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Take the SRAM clock pins off their gated nets
# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well before the flip-flops that their data comes from and goes
# to. Each R SRAM is hung on the nearest leaf net of its gate's register
# tree once the tree is built. The capture SRAMs stay, because their gate
# clocks nothing else.
step "Detaching the SRAM clock pins"
set sram_clocks {}
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr srams
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set registers 0
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && ![[[$load getInst] getMaster] isBlock]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend sram_clocks $iterm $net
    $iterm disconnect
  }
  puts "  [$inst getName]: [$net getName] with $registers other loads"
}
if {$srams != 8} {
  error "Expected 8 SRAMs, found $srams"
}

# Size the clock gates for the branches they drive
# Synthesis maps every gate to the smallest ICG, which took 40 to 80 ps
# and gave a 96 ps clock slew on the gated branches. A gate with more
# than eight sinks drives the first buffers of its own tree.
step "Sizing the clock gates"
set db [ord::get_db]
set gate_small [$db findMaster ICGx2_ASAP7_75t_SL]
set gate_large [$db findMaster ICGx4_ASAP7_75t_SL]
set sized [dict create small 0 large 0]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  set size [expr {$loads > 9 ? "large" : "small"}]
  $inst swapMaster [set gate_$size]
  dict incr sized $size
}
puts "  [dict get $sized small] gates to ICGx2, [dict get $sized large] to ICGx4"

# Estimate clock wires on the trunk layer
set_wire_rc -clock -layer M5

# Build the tree
# Sinks are clustered within 30 um, which is about one SRAM height, and
# wires are buffered every 70 um. The gated branches are balanced against
# the free ones by adding levels. The wire from each clock pin to its root
# is repeated below, so the builder's own clock net repair is left off: it
# strung ten small buffers 18 um apart on the core_clk pin wire (265 ps).
step "Building the clock tree"
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 \
  -distance_between_buffers 70 \
  -balance_levels \
  -apply_ndr none

# Repeat the wire from each clock pin to its root
# The pins are on the north edge and the roots near the middle of their
# registers, up to 165 um away. A BUFx12f beside the pin takes the load
# off the port's driver, and one more every 50 um of M5 keeps the clock
# slew under 50 ps at little delay.
step "Repeating the clock pin wires"
set dbu [$block getDefUnits]
set repeater_pitch [expr {50 * $dbu}]
foreach port {core_clk smp_clk fab_clk} {
  set net [[$block findBTerm $port] getNet]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set start_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set end_x [expr {$sum_x / [llength $loads]}]
  set end_y [expr {$sum_y / [llength $loads]}]
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set repeaters [expr {max(1, int(ceil($length / double($repeater_pitch))))}]
  puts [format "  %s: %d loads %.1f um from the pin, %d repeaters" $port [llength $loads] \
    [expr {$length / double($dbu)}] $repeaters]
  # Insert from the loads back to the pin, down the edge first and then across
  for {set index [expr {$repeaters - 1}]} {$index >= 0} {incr index -1} {
    set along [expr {$length * $index / double($repeaters)}]
    set down [expr {abs($end_y - $start_y)}]
    if {$along <= $down} {
      set x $start_x
      set y [expr {$start_y + ($end_y > $start_y ? $along : -$along)}]
    } else {
      set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($along - $down)}]
      set y $end_y
    }
    set name clkpin_${port}_$index
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [$net getName] -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    # Find the new buffer by its load, because its name gets a number appended
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $loads 0]]] -filter "direction==output"]
    set loads [list [get_full_name [get_cells -of_objects $driver]]/A]
  }
}

# Find the leaf nets below a clock net, which drive register clock pins
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match CKINV* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Hang each SRAM on the nearest leaf of its gate's tree
step "Attaching the SRAM clock pins"
foreach {iterm gated_net} $sram_clocks {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $gated_net] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set box [[$driver getInst] getBBox]
      set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "No leaf net below [$gated_net getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "  %s/clk on %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDefUnits])}]]
}

# Give the sinks of a mixed net a buffer of their own
# The tree builder clusters clock gates with registers, so a net can drive
# both a tree cell and register clock pins. The register pins are moved
# behind a buffer, so that every net is either trunk (tree cells only) or
# leaf (sinks only) and can be routed on its own layers.
step "Splitting mixed clock nets"
source flow/clock_nets.tcl
set split 0
foreach net [lindex [clock_net_classes] 2] {
  set sinks {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [clock_load_kind $iterm] eq "sink"} {
      lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  incr split
  set count [llength $sinks]
  insert_buffer -buffer_cell [expr {$count > 12 ? "BUFx8_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}] \
    -net [$net getName] -load_pins $sinks \
    -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
    -buffer_name clksplit_$split -net_name clksplit_${split}_net
  puts "  [$net getName]: $count sinks moved behind clksplit_$split"
}
puts "  $split mixed nets split"

# Time the built tree
# The constraints are read again so that the port budgets count from the
# mean clock arrival of the port registers.
step "Timing the tree"
read_flow_constraints
estimate_parasitics -placement

# Find the delay chain nearest above a sink
# The chain is named by its lowest delay buffer. A sink with no delay
# buffer above it belongs to no chain.
proc chain_above {pin} {
  set net [get_nets -of_objects $pin]
  for {set level 0} {$level < 60} {incr level} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      return none
    }
    set cell [get_cells -of_objects $driver]
    if {[string match delaybuf_* [get_name $cell]]} {
      return [get_full_name $cell]
    }
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    set clock_input [lindex $inputs 0]
    foreach input $inputs {
      if {[get_property $input name] in {A CLK}} {
        set clock_input $input
      }
    }
    set net [get_nets -of_objects $clock_input]
  }
  return none
}

# Take delay buffers off the branches that the builder delayed too far
# The builder pads the early branches with chains of delay buffers to
# match the latest gated branch, but it overestimates the gated branches,
# so the padded branches end up to 90 ps later than the branches it left
# alone. The target is the latest arrival that no chain can lower. Each
# chain loses one buffer for each 25 ps by which the latest arrival of its
# sinks at SS exceeds the target, which keeps the insertion delay, and with
# it the skew, as low as the tree allows. Nested chains move with the
# chain above them, so the trim is run again on the new arrivals.
set buffer_delay 25.0
for {set round 1} {$round <= 3} {incr round} {
  step "Trimming the delay chains, round $round"
  set removed_total 0
  set arrivals [::clock_arrival::latencies]
  foreach clock [dict keys $arrivals] {
    set latest [dict create]
    dict for {pin corners} [dict get $arrivals $clock] {
      set chain [chain_above $pin]
      set arrival [expr {[dict get $corners SS] * 1e12}]
      if {![dict exists $latest $chain] || $arrival > [dict get $latest $chain]} {
        dict set latest $chain $arrival
      }
    }
    # Find each chain's length and the lowest latest arrival it can reach
    set target 0.0
    set lengths [dict create]
    dict for {chain last} $latest {
      set length 0
      if {$chain ne "none"} {
        set inst [$block findInst $chain]
        while {$inst ne "NULL" && [string match delaybuf_* [$inst getName]]} {
          incr length
          set upstream [[$inst findITerm A] getNet]
          set driver [$upstream getFirstOutput]
          if {$driver eq "NULL" || [llength [$upstream getITerms]] != 2} {
            break
          }
          set inst [$driver getInst]
        }
      }
      dict set lengths $chain [list $last $length]
      set target [expr {max($target, $last - $length * $buffer_delay)}]
    }
    # Remove buffers from the bottom of each chain
    set removed 0
    dict for {chain info} $lengths {
      lassign $info last length
      set excess [expr {min($length, int(floor(($last - $target) / $buffer_delay + 0.5)))}]
      set inst [$block findInst $chain]
      for {set index 0} {$index < $excess} {incr index} {
        set output_net [[$inst findITerm Y] getNet]
        set input_net [[$inst findITerm A] getNet]
        set upstream_driver [$input_net getFirstOutput]
        foreach load [$output_net getITerms] {
          if {[$load isInputSignal]} {
            $load disconnect
            $load connect $input_net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr removed
        if {$upstream_driver eq "NULL" || ![string match delaybuf_* [[$upstream_driver getInst] getName]]} {
          break
        }
        set inst [$upstream_driver getInst]
      }
    }
    puts [format "  %s: target %.1f ps, %d chains, %d delay buffers removed" $clock $target \
      [expr {[dict size $lengths] - ([dict exists $lengths none] ? 1 : 0)}] $removed]
    incr removed_total $removed
  }
  if {$removed_total == 0} {
    break
  }
  estimate_parasitics -placement
}

# Legalize the tree buffers
step "Legalizing"
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 3 > $build_dir/reports/cts_skew.rpt
puts [exec cat $build_dir/reports/cts_skew.rpt]
save_stage cts_tree
