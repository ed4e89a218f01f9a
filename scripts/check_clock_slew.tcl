# Clock slew at one corner

source [file join [file dirname [info script]] targets.tcl]

set db_file build/flow/final.odb
if {[info exists ::env(ODB)]} {
  set db_file $::env(ODB)
}
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set spef_file ""
if {[info exists ::env(SPEF)]} {
  set spef_file $::env(SPEF)
}
set sdc_file constraints/func.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}
set failed 0
set measured 0
set start_time [clock seconds]

proc progress {text} {
  global start_time
  puts "check_clock_slew: $text ([expr {[clock seconds] - $start_time}] s)"
}

proc verdict {ok name detail} {
  global failed
  if {!$ok} {
    incr failed
  }
  puts [string trimright [format "%-5s %-32s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]]
}

# Print the figures and the closing line
proc finish {} {
  global failed measured corner figures worst_line limit
  if {$measured} {
    foreach {clock value} $figures {
      puts [format "FIGURE clock_slew_%s_%s %.1f" $corner $clock $value]
    }
    puts "[expr {$failed ? "FAIL" : "PASS"}] clock slew at $corner: $worst_line, limit $limit ps"
  } else {
    puts "FAIL clock slew at $corner: not measured, $failed checks failed"
  }
  exit [expr {$failed > 0}]
}

# Take the limit of the long-life grade
# A trial may lower it through CLOCK_SLEW_LIMIT, to see the check fail on a
# passing database, but never raise it.
set limit 50.0
if {[info exists ::env(CLOCK_SLEW_LIMIT)]} {
  set value $::env(CLOCK_SLEW_LIMIT)
  if {![string is double -strict $value] || $value <= 0} {
    verdict 0 "input" "CLOCK_SLEW_LIMIT is not a positive number: $value"
  } elseif {$value < $limit} {
    puts "check_clock_slew: limit lowered from $limit to $value ps by CLOCK_SLEW_LIMIT"
    set limit $value
  } else {
    puts "check_clock_slew: limit stays at $limit ps, CLOCK_SLEW_LIMIT = $value would raise it"
  }
}

# Check the inputs
foreach file [concat $db_file $sdc_file $spef_file] {
  if {![file exists $file]} {
    verdict 0 "input" "$file is missing"
  }
}
if {$corner ni {SS TT FF}} {
  verdict 0 "input" "CORNER must be SS, TT or FF, not $corner"
}
if {$failed} {
  finish
}

# Read the views of one corner
# Only one corner is loaded, because with several a view can take the
# slow corner's delays. The SRAM has only a typical view.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
progress "reading Liberty at $corner"
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib
progress "reading $db_file"
if {[catch {read_db $db_file} message]} {
  verdict 0 "input" $message
  finish
}
set block [ord::get_db_block]

# Read or estimate the parasitics
# Without a SPEF, the global route's guides are used where the database
# has them. Otherwise clock wires are estimated on M5, as check_clock.tcl
# and the tree step do, which is optimistic for leaf nets on M2 to M4. An
# estimated figure is for development only.
source $platform_dir/setRC.tcl
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set guided 1
    break
  }
}
if {$spef_file ne ""} {
  progress "reading $spef_file"
  if {[catch {read_spef $spef_file} message]} {
    verdict 0 "parasitics" $message
    finish
  }
  set parasitics "extracted ([file tail $spef_file])"
} elseif {$guided} {
  progress "estimating parasitics from the global route"
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route"
} else {
  progress "estimating parasitics from the placement"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Read the functional constraints on the built tree
progress "reading $sdc_file"
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  verdict 0 "constraints" $message
  finish
}
set_propagated_clock [all_clocks]

# Class a load pin of a clock net by its Liberty view
# Flip-flop, latch and SRAM clock pins are sinks, buffer and inverter
# inputs are tree inputs, and any other clock pin is a clock gate's.
proc load_class {pin} {
  set cell [[$pin instance] liberty_cell]
  if {$cell eq "NULL"} {
    return unknown
  }
  if {[get_property $pin is_register_clock]} {
    return sink
  }
  if {[$cell is_buffer] || [$cell is_inverter]} {
    return tree
  }
  if {[get_property $pin is_clock]} {
    return gate
  }
  return unknown
}

# Trace each clock from its port
# Tree cells and clock gates pass the trace on to the nets they drive. The
# tree builder's dummy loads drive nothing, but their inputs load the
# clock net and are measured as tree inputs.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
set clocks {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    lappend clocks [get_name $clock]
  }
}
foreach port $clock_ports {
  if {$port ni $clocks} {
    verdict 0 "clock defined" "$port is not a clock in $sdc_file"
  }
}
progress "tracing the clock networks"
set pins {}
set traced_nets [dict create]
set unknown_loads {}
set sram_pins 0
foreach clock $clocks {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set net [get_nets -quiet [get_full_name $source]]
  if {$net eq ""} {
    verdict 0 "$clock source net" "no net named as the source [get_full_name $source]"
    continue
  }
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $traced_nets $net]} {
      if {[dict get $traced_nets $net] ne $clock} {
        puts "NOTE  [get_full_name $net] is reached from $clock and [dict get $traced_nets $net]"
      }
      continue
    }
    dict set traced_nets $net $clock
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set class [load_class $pin]
      if {$class eq "unknown"} {
        lappend unknown_loads "[get_full_name $pin] ([get_property [$pin instance] ref_name])"
        continue
      }
      if {$class eq "sink" && [get_property [$pin instance] ref_name] in $macros} {
        incr sram_pins
      }
      lappend pins $pin $clock $class
      if {$class ne "sink"} {
        foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
          if {[$output net] ne "NULL"} {
            lappend pending [$output net]
          }
        }
      }
    }
  }
}
verdict [expr {[llength $unknown_loads] == 0}] "every clock load classed" \
  "[llength $unknown_loads] unclassed [join [lrange $unknown_loads 0 4] ", "]"
verdict [expr {$sram_pins == [llength $macros]}] "SRAM clock pins" "$sram_pins of [llength $macros] SRAMs"

# Compare the trace with the timer's clock network
# A net that the timer counts in a clock's network but the trace missed
# holds clock pins that would go unmeasured.
set traced_db [dict create]
dict for {net clock} $traced_nets {
  dict set traced_db [sta::sta_to_db_net $net] $clock
}
set missed {}
set timer_nets 0
foreach clock $clocks {
  foreach db_net [sta::find_clk_nets [sta::find_clock $clock]] {
    incr timer_nets
    if {![dict exists $traced_db $db_net]} {
      lappend missed "[$db_net getName] ($clock)"
    }
  }
}
verdict [expr {[llength $missed] == 0}] "every timer clock net traced" \
  "$timer_nets in the timer, [dict size $traced_nets] traced, [llength $missed] missed [join [lrange $missed 0 4] ", "]"

# Check that every traced net has its parasitics
# A SPEF written from another database leaves such nets out, and their
# wires would then count as nothing.
if {$spef_file ne ""} {
  set drivers [dict create]
  dict for {net clock} $traced_nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $pin] 1
    }
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set bare {}
  set sections 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
      incr sections
    } elseif {$name ne "" && [dict exists $drivers $name]} {
      lappend bare $name
    }
  }
  verdict [expr {$sections == 2}] "annotation report read" "$sections of 2 sections"
  verdict [expr {[llength $bare] == 0}] "clock network annotated" \
    "[llength $bare] clock drivers without parasitics [join [lrange $bare 0 4] ", "]"
}

# Measure the worst transition at every pin, rise and fall
progress "finding delays"
sta::find_delays
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
progress "measuring [expr {[llength $pins] / 3}] clock pins"
set results [dict create]
set unmeasured {}
set unparsed {}
foreach {pin clock class} $pins {
  set worst 0.0
  set edge ""
  foreach {property name} {slew_max_rise rise slew_max_fall fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      lappend unparsed "[get_full_name $pin] $property '$value'"
      continue
    }
    set value [expr {$value * $to_ps}]
    if {$edge eq "" || $value > $worst} {
      set worst $value
      set edge $name
    }
  }
  if {$worst <= 0.0} {
    lappend unmeasured [get_full_name $pin]
  }
  dict lappend results "$clock $class" [list $worst $edge [get_full_name $pin]]
}
verdict [expr {[llength $unparsed] == 0}] "every slew read" \
  "[llength $unparsed] unread [join [lrange $unparsed 0 2] ", "]"
verdict [expr {[llength $unmeasured] == 0}] "every pin has a transition" \
  "[llength $unmeasured] at zero [join [lrange $unmeasured 0 4] ", "]"

# Report each clock and pin class
puts "\nWorst clock pin transition (ps), func at $corner, parasitics $parasitics, limit $limit ps"
puts [format "  %-10s %-12s %7s %6s %8s %-5s %s" clock class pins over worst edge pin]
set figures {}
set found {}
set worst_all ""
set total_pins 0
set total_over 0
foreach clock $clocks {
  set clock_worst ""
  set clock_pins 0
  set clock_sinks 0
  foreach {class label} {tree "tree input" gate "gate input" sink "sink"} {
    set entries {}
    if {[dict exists $results "$clock $class"]} {
      set entries [lsort -real -decreasing -index 0 [dict get $results "$clock $class"]]
    }
    set over 0
    foreach entry $entries {
      if {[lindex $entry 0] > $limit} {
        incr over
      }
    }
    incr clock_pins [llength $entries]
    incr total_pins [llength $entries]
    incr total_over $over
    if {$class eq "sink"} {
      set clock_sinks [llength $entries]
    }
    if {[llength $entries] == 0} {
      puts [format "  %-10s %-12s %7d %6d %8s %-5s %s" $clock $label 0 0 - - -]
      continue
    }
    lassign [lindex $entries 0] value edge name
    puts [format "  %-10s %-12s %7d %6d %8.1f %-5s %s" $clock $label [llength $entries] $over $value $edge $name]
    if {$clock_worst eq "" || $value > [lindex $clock_worst 0]} {
      set clock_worst [list $value $label $name]
    }
  }
  lappend found $clock $clock_pins $clock_sinks
  if {$clock_worst eq ""} {
    continue
  }
  lappend figures $clock [lindex $clock_worst 0]
  if {$worst_all eq "" || [lindex $clock_worst 0] > [lindex $worst_all 0]} {
    set worst_all [list {*}$clock_worst $clock]
  }
}
puts ""

# Judge the counts and the limit
foreach {clock clock_pins clock_sinks} $found {
  verdict [expr {$clock_sinks > 0}] "$clock pins found" "$clock_pins clock pins, $clock_sinks sinks"
}
verdict [expr {$total_pins > 0}] "clock pins found" "$total_pins in [llength $clocks] clocks"
verdict [expr {$total_over == 0}] "clock pins within $limit ps" "$total_over of $total_pins over"
if {$worst_all ne ""} {
  lassign $worst_all value label name clock
  set worst_line [format "worst %.1f ps at %s %s %s, %d of %d clock pins over" $value $clock $label $name \
    $total_over $total_pins]
  set measured 1
}

finish
