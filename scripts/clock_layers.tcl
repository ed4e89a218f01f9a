# Clock routing layers

source [file join [file dirname [info script]] targets.tcl]

set db_file build/flow/routed.odb
if {[info exists ::env(ODB)]} {
  set db_file $::env(ODB)
}
if {[info exists ::env(CLOCK_PORTS)]} {
  set clock_ports $::env(CLOCK_PORTS)
}
set failed 0

proc verdict {ok name detail} {
  global failed
  if {!$ok} {
    incr failed
  }
  puts [format "%-5s %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {} {
  global failed
  puts "clock_layers: [expr {$failed ? "FAIL" : "PASS"}]"
  exit [expr {$failed > 0}]
}

if {![file exists $db_file]} {
  verdict 0 "input" "$db_file is missing"
  finish
}

# Read the slow-corner Liberty, which only tells the cells apart here
set platform_dir $::env(FLOW_HOME)/platforms/asap7
puts "clock_layers: reading Liberty"
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib
puts "clock_layers: reading $db_file"
if {[catch {read_db $db_file} message]} {
  verdict 0 "input" $message
  finish
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Order the routing layers and find the bounds of each class
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set via_layers {}
for {set index 1} {$index < [llength $layers]} {incr index} {
  lappend via_layers V$index
}
set range(trunk) [list [lsearch -exact $layers [lindex $trunk_layers 0]] [lsearch -exact $layers [lindex $trunk_layers end]]]
set range(leaf) [list [lsearch -exact $layers [lindex $leaf_layers 0]] [lsearch -exact $layers [lindex $leaf_layers end]]]
set access [expr {round($target(pin_access_um) * $dbu)}]

# Classify a load pin of a clock net by its Liberty view
# Flip-flop, latch and SRAM clock pins are sinks. A clock pin that clocks
# no register is a clock gate's, and buffers and inverters pass the clock on.
proc load_kind {iterm} {
  global kind_cache
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {[info exists kind_cache($key)]} {
    return $kind_cache($key)
  }
  set kind unknown
  set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    set kind diode
  } elseif {$lib_pin eq "" || $lib_cell eq ""} {
    set kind unknown
  } elseif {[get_property $lib_pin is_register_clock]} {
    set kind [expr {[$master isBlock] ? "sram" : "register"}]
  } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    set kind repeater
  } elseif {[get_property $lib_pin is_clock]} {
    set kind gate
  }
  set kind_cache($key) $kind
  return $kind
}

# Trace each clock from its port
# A net with any sink among its loads is a leaf, as the global router
# decides, and a net that drives only tree cells is trunk. A net that
# drives both fails. The tree builder's dummy loads, whose outputs are
# open, count as neither.
set clock_nets {}
set unknown_loads {}
set mixed_nets {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict 0 "clock port" "$port is missing or unconnected"
    continue
  }
  set pending [list [$bterm getNet]]
  set sinks 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $clock_nets $net]} {
      if {[dict get $clock_nets $net clock] ne $port} {
        lappend unknown_loads "[$net getName] is reached from $port and [dict get $clock_nets $net clock]"
      }
      continue
    }
    set net_sinks 0
    set net_cells 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set kind [load_kind $iterm]
      switch $kind {
        register - sram {
          incr net_sinks
        }
        repeater - gate {
          set outputs {}
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend outputs [$output getNet]
            }
          }
          if {[llength $outputs] > 0} {
            incr net_cells
            lappend pending {*}$outputs
          }
        }
        diode {}
        default {
          lappend unknown_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
        }
      }
    }
    foreach other [$net getBTerms] {
      if {[$other getName] ne $port} {
        lappend unknown_loads "port [$other getName]"
      }
    }
    if {$net_sinks > 0 && $net_cells > 0} {
      lappend mixed_nets [$net getName]
    }
    set class [expr {$net_sinks > 0 && $net ne [$bterm getNet] ? "leaf" : "trunk"}]
    dict set clock_nets $net [dict create clock $port class $class]
    incr sinks $net_sinks
  }
  puts "clock_layers: $port reaches $sinks sinks"
}

# Note trunk nets that are not typed as clock
# The global router types the nets of the timer's clock network as CLOCK
# and gives the clock layers to no other net, so an untyped trunk net on a
# routed database has had the signal layers.
set untyped {}
dict for {net info} $clock_nets {
  if {[dict get $info class] eq "trunk" && [$net getSigType] ne "CLOCK"} {
    lappend untyped [$net getName]
  }
}
if {[llength $untyped] > 0} {
  puts "clock_layers: [llength $untyped] trunk nets are not of type CLOCK: [join [lrange $untyped 0 4] ", "]"
}

# Judge the trace
verdict [expr {[llength $unknown_loads] == 0}] "every clock load classified" \
  "[llength $unknown_loads] unclassified [join [lrange $unknown_loads 0 4] ", "]"
verdict [expr {[dict size $clock_nets] > 0}] "clock nets found" "[dict size $clock_nets] nets"
verdict [expr {[llength $mixed_nets] == 0}] "no net drives tree cells and sinks" \
  "[llength $mixed_nets] mixed [join [lrange $mixed_nets 0 4] ", "]"

# Measure the routed wire of every clock net
# Segments below a class's lowest layer that lie within the access distance
# of one of the net's own pins are pin access. Every other segment outside
# the class's layers is a fault.
proc near_pin {shape boxes} {
  global access
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {[$shape xMin] >= $x1 - $access && [$shape yMin] >= $y1 - $access \
        && [$shape xMax] <= $x2 + $access && [$shape yMax] <= $y2 + $access} {
      return 1
    }
  }
  return 0
}

set totals [dict create]
set unrouted {}
set faults [dict create]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
dict for {net info} $clock_nets {
  set clock [dict get $info clock]
  set class [dict get $info class]
  dict incr totals "$clock $class nets"
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lassign $range($class) lowest highest
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set bottom [[[$shape getVia] getBottomLayer] getName]
        } else {
          set bottom [[$via getBottomLayer] getName]
        }
        dict incr totals "$clock $class V[expr {[lsearch -exact $layers $bottom] + 1}]"
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set level [lsearch -exact $layers $layer]
      set length [$shape getLength]
      dict incr totals "$clock $class $layer" $length
      if {$level < $lowest && [near_pin $shape $pins]} {
        dict incr totals "$clock $class access" $length
      } elseif {$level < $lowest || $level > $highest} {
        set side [expr {$level < $lowest ? "below" : "above"}]
        dict incr faults [list $class $side [$net getName] $layer] $length
      }
    }
  }
}
verdict [expr {[llength $unrouted] == 0}] "every clock net routed" \
  "[llength $unrouted] without wires [join [lrange $unrouted 0 4] ", "]"

# Report the lengths per layer
proc figure {key} {
  global totals
  expr {[dict exists $totals $key] ? [dict get $totals $key] : 0}
}
set used_layers {}
foreach layer $layers {
  foreach class {trunk leaf} {
    foreach clock $clock_ports {
      if {[figure "$clock $class $layer"] > 0 && [lsearch -exact $used_layers $layer] < 0} {
        lappend used_layers $layer
      }
    }
  }
}
puts "\nRouted clock wire (um) and vias of [file tail $db_file]"
set header [format "  %-10s %-6s %6s" clock class nets]
foreach layer $used_layers {
  append header [format " %9s" $layer]
}
append header [format " %9s %9s %7s" "all" "access" "vias"]
puts $header
foreach clock [concat $clock_ports all] {
  foreach class {trunk leaf} {
    set row_clocks [expr {$clock eq "all" ? $clock_ports : [list $clock]}]
    set nets 0
    set sum 0
    set access_sum 0
    set vias 0
    set cells {}
    foreach layer $used_layers {
      set length 0
      foreach row_clock $row_clocks {
        incr length [figure "$row_clock $class $layer"]
      }
      incr sum $length
      lappend cells $length
    }
    foreach row_clock $row_clocks {
      incr nets [figure "$row_clock $class nets"]
      incr access_sum [figure "$row_clock $class access"]
      foreach via_layer $via_layers {
        incr vias [figure "$row_clock $class $via_layer"]
      }
    }
    set line [format "  %-10s %-6s %6d" $clock $class $nets]
    foreach length $cells {
      append line [format " %9.1f" [expr {$length / double($dbu)}]]
    }
    append line [format " %9.1f %9.1f %7d" [expr {$sum / double($dbu)}] [expr {$access_sum / double($dbu)}] $vias]
    puts $line
  }
}
puts "\nVias by cut layer"
foreach class {trunk leaf} {
  set line [format "  %-6s" $class]
  foreach via_layer $via_layers {
    set count 0
    foreach clock $clock_ports {
      incr count [figure "$clock $class $via_layer"]
    }
    if {$count > 0} {
      append line [format "  %s %d" $via_layer $count]
    }
  }
  puts $line
}
puts ""

# Judge the layers
foreach {class side name} [list trunk below "trunk wire below [lindex $trunk_layers 0]" \
    trunk above "trunk wire above [lindex $trunk_layers end]" \
    leaf above "leaf wire above [lindex $leaf_layers end]" \
    leaf below "leaf wire below [lindex $leaf_layers 0]"] {
  set length 0
  set worst {}
  dict for {key value} $faults {
    lassign $key fault_class fault_side net layer
    if {$fault_class eq $class && $fault_side eq $side} {
      incr length $value
      lappend worst [list $net $layer $value]
    }
  }
  set worst [lrange [lsort -integer -decreasing -index 2 $worst] 0 4]
  set detail [format "%.2f um" [expr {$length / double($dbu)}]]
  foreach item $worst {
    append detail [format ", %s %s %.2f" {*}[lrange $item 0 1] [expr {[lindex $item 2] / double($dbu)}]]
  }
  verdict [expr {$length == 0}] $name $detail
}

finish
