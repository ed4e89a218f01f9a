# Hand-off views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views_dir $::env(VIEWS_DIR)
set design fluke_qrd
set view $::env(VIEW)
set start [clock seconds]
file mkdir $views_dir

# Report progress
proc step {text} {
  global start
  puts "== $text ([expr {[clock seconds] - $start}] s)"
}

# Name the commit and run in the first line of a view
proc mark_view {file_name opening {closing ""}} {
  foreach name {COMMIT RUN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set: write the views with make"
    }
  }
  set file [open $file_name]
  set text [read $file]
  close $file
  set file [open $file_name w]
  puts $file "$opening [file tail $file_name] of commit $::env(COMMIT), run $::env(RUN)$closing"
  puts -nonewline $file $text
  close $file
}

# Read the database, and return 1 if its signal nets are routed
proc read_block {} {
  step "Reading $::env(ODB)"
  read_db $::env(ODB)
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      puts "The database is routed"
      return 1
    }
  }
  puts "The database is not routed"
  return 0
}

# Read the cell libraries of one corner, the cells first for their units.
# The SRAM has one view, which serves every corner.
proc read_corner {corner} {
  global platform_dir
  step "Reading the $corner libraries"
  source $platform_dir/liberty_suppressions.tcl
  set folder $platform_dir/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    read_liberty $folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $folder/fakeram7_128x64.lib
}

# Read the grade's derates as {{cell|net early|late master} factor}, where
# an empty master stands for every cell
proc grade_derates {file_name} {
  set derates {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)(?:\s+\[get_lib_cells\s+\*/(\S+)\])?\s*$} $line -> side kind factor master]} {
      dict set derates [list $kind $side $master] $factor
    }
  }
  close $file
  foreach key {{cell early {}} {cell late {}} {net early {}} {net late {}}} {
    if {![dict exists $derates $key]} {
      error "$file_name gives no [lindex $key 1] [lindex $key 0] derate"
    }
  }
  return $derates
}

# Scale the delays of an SDF file, early by the early derate and late by
# the late one
# The flat netlist has the hierarchy in its instance names. write_sdf
# escapes their dividers, and read_sdf then finds none of those instances,
# so the dividers are written unescaped for read_sdf -unescaped_dividers.
proc derate_sdf {input_name output_name derates} {
  set input [open $input_name]
  set output [open $output_name w]
  set master ""
  set scaled 0
  while {[gets $input line] >= 0} {
    set line [string map {\\/ /} $line]
    if {[regexp {^\s*\(CELLTYPE\s+"([^"]*)"\)} $line -> master]} {
      if {![dict exists $derates [list cell late $master]]} {
        set master ""
      }
    } elseif {[regexp {\((IOPATH|INTERCONNECT)\s} $line -> kind]} {
      set key [expr {$kind eq "IOPATH" ? [list cell $master] : [list net {}]}]
      set early [dict get $derates [linsert $key 1 early]]
      set late [dict get $derates [linsert $key 1 late]]
      set text ""
      while {[regexp -indices {\(([-0-9.]+)::([-0-9.]+)\)} $line match min max]} {
        append text [string range $line 0 [expr {[lindex $match 0] - 1}]]
        append text [format "(%.4f::%.4f)" \
          [expr {[string range $line {*}$min] * $early}] [expr {[string range $line {*}$max] * $late}]]
        set line [string range $line [expr {[lindex $match 1] + 1}] end]
      }
      set line "$text$line"
      incr scaled
    }
    puts $output $line
  }
  close $input
  close $output
  if {$scaled == 0} {
    error "$input_name has no delay to derate"
  }
  puts "Derated $scaled delay lines"
}

# Collect the port declarations of the netlist as {direction msb lsb name}
proc netlist_declarations {file_name} {
  global design
  set declarations {}
  set file [open $file_name]
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+([^\s(]+)} $line -> module]} {
      set inside [expr {$module eq $design}]
    } elseif {$inside && [regexp {^\s*endmodule} $line]} {
      break
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
      lappend declarations [list $direction $msb $lsb $name]
    }
  }
  close $file
  return $declarations
}

# Collect the ports of the netlist as {name direction}, one entry per bit
proc netlist_ports {file_name} {
  set ports {}
  foreach declaration [netlist_declarations $file_name] {
    lassign $declaration direction msb lsb name
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  return $ports
}

# Collect the signal pins of an abstract
proc lef_pins {file_name} {
  set pins {}
  set file [open $file_name]
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set direction ""
      set use SIGNAL
      continue
    }
    if {$pin eq ""} {
      continue
    }
    regexp {^\s*DIRECTION\s+(\w+)} $line -> direction
    regexp {^\s*USE\s+(\w+)} $line -> use
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      if {$use ni {POWER GROUND}} {
        dict set pins $pin [string tolower $direction]
      }
      set pin ""
    }
  }
  close $file
  return $pins
}

# Collect the outline, the pin shapes as {layer x1 y1 x2 y2} and the
# obstruction shapes per layer of an abstract
proc lef_geometry {file_name} {
  set size {}
  set pins {}
  set obstructions {}
  set file [open $file_name]
  set pin ""
  set inside_obstructions 0
  set layer ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set pins $pin {}
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set inside_obstructions 1
    } elseif {$inside_obstructions && [regexp {^\s*END\s*$} $line]} {
      set inside_obstructions 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      if {$pin ne ""} {
        dict lappend pins $pin [list $layer $x1 $y1 $x2 $y2]
      } elseif {$inside_obstructions} {
        dict incr obstructions $layer
      }
    }
  }
  close $file
  return [list $size $pins $obstructions]
}

# Hold an abstract to the pin plan, the obstructions over the signal
# layers and the supply pins, and return the count of faults
# The plan is that of constrain_pins: the actuator link on the upper half
# of the west edge, observation and residual on the south edge up to 0.6 of
# the width, the PIM link on the east edge and the rest on the north edge.
# Pins on the west and east edges are on M4, the others on M5.
proc check_abstract {file_name} {
  lassign [lef_geometry $file_name] size pins obstructions
  if {[llength $size] != 2} {
    puts "[file tail $file_name]: FAIL, no outline"
    return 1
  }
  lassign $size width height
  set plan {
    act_* {west M4} obs_* {south M5} res_* {south M5} pim_* {east M4}
    ahb_* {north M5} irq {north M5} *_clk {north M5} *_rst_n {north M5} scan_* {north M5}
  }
  set tolerance 0.001
  set faults 0

  # Pins on their edges and layers
  set misplaced {}
  set counted 0
  dict for {name shapes} $pins {
    if {$name in {VDD VSS}} {
      continue
    }
    incr counted
    set wanted {}
    foreach {pattern edge_layer} $plan {
      if {[string match $pattern $name]} {
        set wanted $edge_layer
        break
      }
    }
    if {$wanted eq ""} {
      lappend misplaced "$name is in no pin group"
      continue
    }
    lassign $wanted edge wanted_layer
    if {[llength $shapes] == 0} {
      lappend misplaced "$name has no shape"
    }
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2.0}]
      set y [expr {($y1 + $y2) / 2.0}]
      set on_edge [dict get [list \
        west [expr {abs($x1) < $tolerance && $y >= $height / 2}] \
        east [expr {abs($x2 - $width) < $tolerance}] \
        south [expr {abs($y1) < $tolerance && $x <= 0.6 * $width}] \
        north [expr {abs($y2 - $height) < $tolerance}]] $edge]
      if {!$on_edge || $layer ne $wanted_layer} {
        lappend misplaced "$name on $layer at $x1 $y1, planned on the $edge edge on $wanted_layer"
        break
      }
    }
  }
  if {[llength $misplaced] == 0} {
    puts "[file tail $file_name]: $counted pins on their planned edges and layers"
  } else {
    puts "[file tail $file_name]: FAIL, [llength $misplaced] of $counted pins off the plan"
    foreach fault [lrange $misplaced 0 9] {
      puts "  $fault"
    }
    incr faults [llength $misplaced]
  }

  # Obstructions over every signal layer
  set open_layers {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructions $layer]} {
      lappend open_layers $layer
    }
  }
  if {[llength $open_layers] == 0} {
    puts "[file tail $file_name]: obstructions on M1 to M7"
  } else {
    puts "[file tail $file_name]: FAIL, no obstruction on $open_layers"
    incr faults [llength $open_layers]
  }

  # Supply pins on M9, where the chip grid joins them
  foreach supply {VDD VSS} {
    set count 0
    if {[dict exists $pins $supply]} {
      foreach shape [dict get $pins $supply] {
        if {[lindex $shape 0] eq "M9"} {
          incr count
        }
      }
    }
    if {$count > 0} {
      puts "[file tail $file_name]: $supply has $count M9 pin shapes"
    } else {
      puts "[file tail $file_name]: FAIL, $supply has no M9 pin shape"
      incr faults
    }
  }
  return $faults
}

# Collect the pins of a timing model
proc liberty_pins {file_name library} {
  global design
  read_liberty $file_name
  set pins {}
  foreach pin [get_lib_pins $library/$design/*] {
    if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
      dict set pins [get_name $pin] [string map {bidirect inout} [get_property $pin direction]]
    }
  }
  return $pins
}

# Compare a view's pins with the netlist's ports, and return the count of faults
proc compare_pins {label pins ports} {
  set faults {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend faults "$name is missing"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend faults "$name is [dict get $pins $name], the netlist's port is $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
      lappend faults "$name is no port of the netlist"
    }
  }
  if {[llength $faults] == 0} {
    puts "$label: [dict size $pins] pins, equal to the netlist's ports"
  } else {
    puts "$label: FAIL, [llength $faults] differences from the netlist's ports"
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
  }
  return [llength $faults]
}

switch $view {
  lef {
    read_block
    set block [ord::get_db_block]
    set lef_file $views_dir/$design.lef

    # Cover each layer that the block uses. A bloat factor instead leaves
    # holes where the block's wiring is sparse, which the level above would
    # route through. The M4 and M5 pins under the cover are reachable from
    # outside, provided that the block is placed on their track grid.
    step "Writing the abstract"
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Count the pins by layer
    set pins {}
    set pin_layers {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          dict set pins [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
          dict incr pin_layers $layer
        }
      }
    }
    dict for {layer count} $pin_layers {
      puts "Pins on $layer: $count"
    }

    # Find the layers above signal routing on which every shape is a
    # supply pin. The cover must come off those layers, because the level
    # above connects its own straps to the pins there (M9).
    set open_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= [$block getMaxRoutingLayer]} {
        continue
      }
      set shapes 0
      set pin_shapes 0
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
          continue
        }
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
              incr shapes
              if {[dict exists $pins [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
                incr pin_shapes
              }
            }
          }
        }
      }
      if {$shapes > 0 && $pin_shapes == $shapes} {
        lappend open_layers [$layer getName]
      }
    }

    # Rewrite the obstructions without those layers
    set file [open $lef_file]
    set lines [split [read -nonewline $file] "\n"]
    close $file
    set output {}
    set inside 0
    set skip 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set inside 1
      } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
        set inside 0
        set skip 0
      } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set skip [expr {$layer in $open_layers}]
      }
      if {!$skip} {
        lappend output $line
      }
    }
    set file [open $lef_file w]
    puts $file [join $output "\n"]
    close $file
    puts "Obstructions left off the supply pin layers: $open_layers"
    mark_view $lef_file "#"
  }

  netlist {
    read_block

    # Leave out taps, fill and decaps, which have supply pins only
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
          }
        }
        if {$signal_pins == 0} {
          lappend physical [$master getName]
        }
      }
    }
    puts "Cells without signal pins: [llength $physical]"
    step "Writing the netlist"
    write_verilog -remove_cells $physical $views_dir/$design.v
    mark_view $views_dir/$design.v "//"
  }

  sdc {
    read_corner SS
    set routed [read_block]
    read_spef $views_dir/${design}_SS.spef

    # Write the functional constraints as read, drivers included. Port
    # budgets then name the register of the mean clock arrival at SS.
    set ::clock_tree_built $routed
    read_sdc constraints/func.sdc
    step "Writing the constraints"
    write_sdc -no_timestamp $views_dir/${design}_func.sdc
    mark_view $views_dir/${design}_func.sdc "#"
  }

  timing {
    set corner $::env(CORNER)
    read_corner $corner
    set routed [read_block]
    source $platform_dir/setRC.tcl

    # Extract the routed wires, or estimate them from placement
    set spef $views_dir/${design}_$corner.spef
    if {$routed} {
      step "Extracting parasitics"
      define_process_corner -ext_model_index 0 $corner
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $spef
      mark_view $spef "//"
      read_spef $spef
    } else {
      step "Estimating parasitics"
      estimate_parasitics -placement -spef_file $spef
      mark_view $spef "//"
    }

    # Time the functional mode without input drivers
    set ::clock_tree_built $routed
    read_sdc constraints/views.sdc
    if {$routed} {
      set_propagated_clock [all_clocks]
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3

    # Annotate the derated delays
    # write_timing_model sets every derate aside while it builds the model.
    # Each cell and net delay is therefore written out, scaled by the
    # grade's derate for its side and cell, and annotated, so that the model
    # carries the grade. Timing checks keep their library values, as they
    # do under the derates.
    step "Annotating the grade's derates"
    set derates [grade_derates build/grade/grade.sdc]
    set plain_sdf $views_dir/${design}_$corner.plain.sdf
    set derated_sdf $views_dir/${design}_$corner.derated.sdf
    write_sdf -no_timestamp -no_version -digits 4 $plain_sdf
    derate_sdf $plain_sdf $derated_sdf $derates
    read_sdf -unescaped_dividers $derated_sdf
    file delete $plain_sdf $derated_sdf

    # Stop unless every cell delay took its derate
    # The net count also holds the timing checks between the set and reset
    # pins of the asynchronous flops, which carry no delay, so only the
    # cell arcs are judged.
    sta::redirect_string_begin
    report_annotated_delay -cell -net
    set annotation [sta::redirect_string_end]
    puts $annotation
    if {![regexp {cell arcs\s+(\d+)\s+(\d+)\s+(\d+)} $annotation -> total annotated missing] || $missing > 0} {
      error "Not every cell delay took its derate"
    }

    step "Writing the timing model"
    set lib_file $views_dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

    # Declare VDD and VSS as supply pins, and give the cell its footprint
    # as area. The model writes the supplies as plain inputs, which the
    # level above would see unconnected, and sums the cell area instead.
    set file [open $lib_file]
    set text [read $file]
    close $file
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
      error "$lib_file has no nominal voltage"
    }
    set block [ord::get_db_block]
    set voltage_maps ""
    foreach bterm [$block getBTerms] {
      set type [$bterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      append voltage_maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
      set supply_pin "    pg_pin(\"$name\") {\n      pg_type : primary_[string tolower $type];\n      voltage_name : $name;\n    }\n"
      if {[regsub "    pin\\(\"$name\"\\) \\{\[^\}\]*\\}\n" $text $supply_pin text] != 1} {
        error "$lib_file has no pin $name to declare as a supply"
      }
    }
    if {[regsub {(\n  nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_maps" text] != 1} {
      error "$lib_file has no place for the voltage maps"
    }
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set area [format %.3f [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]]
    if {[regsub {\n    area : [^\n]*\n} $text "\n    area : $area;\n" text] != 1} {
      error "$lib_file has no cell area"
    }
    set file [open $lib_file w]
    puts -nonewline $file $text
    close $file
    puts "Supply pins and a footprint of $area um2 written into $lib_file"
    mark_view $lib_file "/*" " */"
  }

  check {
    # Hold the abstract and every timing model to the netlist's ports
    set report_file $views_dir/$design.pins.rpt
    file delete $report_file
    set ports [netlist_ports $views_dir/$design.v]
    if {[dict size $ports] == 0} {
      error "No port of $design found in $views_dir/$design.v"
    }
    puts "Netlist: [dict size $ports] ports"
    set faults [compare_pins $design.lef [lef_pins $views_dir/$design.lef] $ports]
    foreach corner {SS TT FF} {
      set library ${design}_$corner
      incr faults [compare_pins $library.lib [liberty_pins $views_dir/$library.lib $library] $ports]
    }
    if {$faults > 0} {
      error "The views differ from the netlist's ports ($faults differences)"
    }

    # Hold the abstract to the floorplan
    set faults [check_abstract $views_dir/$design.lef]
    if {$faults > 0} {
      error "The abstract breaks the floorplan ($faults faults)"
    }
    set report [open $report_file w]
    puts $report "[dict size $ports] ports in $design.v, $design.lef and the SS, TT and FF models"
    puts $report "$design.lef: pins on their planned edges and layers, obstructions on M1 to M7, VDD and VSS on M9"
    close $report
  }

  compare {
    set corner $::env(CORNER)
    set side $::env(SIDE)
    set compare_dir $views_dir/compare
    file mkdir $compare_dir

    # Read the block with its parasitics, or the model in a top of the
    # block's ports
    if {$side eq "block"} {
      read_corner $corner
      read_block
      read_spef $views_dir/${design}_$corner.spef
    } else {
      step "Reading the $corner model"
      read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
      read_lef $views_dir/$design.lef
      read_liberty $views_dir/${design}_$corner.lib
      set wrapper $compare_dir/${design}_top.v
      set file [open $wrapper w]
      set declarations [netlist_declarations $views_dir/$design.v]
      set names {}
      foreach declaration $declarations {
        lappend names [lindex $declaration 3]
      }
      puts $file "module ${design}_top ([join $names ", "]);"
      set connections {}
      foreach declaration $declarations {
        lassign $declaration direction msb lsb name
        puts $file [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
        lappend connections ".$name\($name\)"
      }
      puts $file "  $design block ([join $connections ", "]);"
      puts $file "endmodule"
      close $file
      read_verilog $wrapper
      link_design ${design}_top
    }

    # Read the functional constraints without port delays, drivers and
    # loads, as write_timing_model does. The scan ports are left out too,
    # because scan.tcl would find every clock of the model behind each of
    # them. The model carries the grade's derates, so they are taken off
    # its side. Clock uncertainty is taken off both sides, so that the
    # figures are the arcs alone.
    set port_commands {set_input_delay set_output_delay set_driving_cell set_load get_fanout get_fanin}
    foreach command $port_commands {
      rename $command functional_$command
      proc $command {args} {}
    }
    read_sdc constraints/func.sdc
    foreach command $port_commands {
      rename $command {}
      rename functional_$command $command
    }
    if {$side eq "model"} {
      unset_timing_derate
    }
    set_propagated_clock [all_clocks]
    set_clock_uncertainty 0 [all_clocks]

    # Give each compared port a delay of 0 at its clock
    set compared {
      Actuator act_basis[0] smp_clk
      Actuator act_coef_data[0] smp_clk
      Observation obs_sample[0] smp_clk
      PIM pim_coef_ready smp_clk
      PIM pim_coef_data[0] smp_clk
      AHB-Lite ahb_haddr[2] fab_clk
      AHB-Lite ahb_hrdata[0] fab_clk
      Reset core_rst_n core_clk
    }
    foreach {interface name clock} $compared {
      set port [get_ports $name]
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
      } else {
        set_output_delay 0 -clock $clock $port
        set_load 5 $port
      }
    }

    # Find setup and hold at each input, and the late and early clock to
    # output at each output, in ps
    # Setup is the clock period less the slack, and hold is the negative
    # hold slack. Each query is read before the next, because a new query
    # frees the paths of the one before.
    step "Timing the compared ports"
    set figures {}
    foreach {interface name clock} $compared {
      set port [get_ports $name]
      set period [get_property [get_clocks $clock] period]
      if {[get_property $port direction] eq "input"} {
        foreach {figure delay} {setup max hold min} {
          set paths [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay]
          if {[llength $paths] == 0} {
            set value none
          } else {
            set slack [get_property [lindex $paths 0] slack]
            set value [format %.1f [expr {$delay eq "max" ? $period - $slack : -$slack}]]
          }
          lappend figures [list $interface $name $clock $figure $value]
        }
      } else {
        foreach {figure delay} {"clock to output, late" max "clock to output, early" min} {
          set paths [find_timing_paths -to $port -path_delay $delay]
          if {[llength $paths] == 0} {
            set value none
          } else {
            set points [get_property [lindex $paths 0] points]
            set value [format %.1f [get_property [lindex $points end] arrival]]
          }
          lappend figures [list $interface $name $clock $figure $value]
        }
      }
    }
    set file [open $compare_dir/${side}_$corner.txt w]
    foreach row $figures {
      puts $file $row
      puts [join $row "  "]
    }
    close $file
  }

  compare_table {
    # Put the model and block figures side by side
    set corners {SS FF}
    set rows {}
    foreach corner $corners {
      foreach side {model block} {
        set file [open $views_dir/compare/${side}_$corner.txt]
        foreach row [split [string trim [read $file]] "\n"] {
          lassign $row interface name clock figure value
          set key [list $interface $name $clock $figure]
          if {[lsearch -exact $rows $key] < 0} {
            lappend rows $key
          }
          set value_of($key,$side,$corner) $value
        }
        close $file
      }
    }
    set table_file $views_dir/${design}_compare.rst
    set file [open $table_file w]
    set title "Timing model against the block"
    puts $file "$title\n[string repeat = [string length $title]]\n"
    puts $file "Models and parasitics of commit $::env(COMMIT), run $::env(RUN), database $::env(ODB)."
    puts $file "Each port has a delay of 0 at its clock and the outputs a load of 5 fF."
    puts $file "Clock uncertainty is left out. Times are in ps. None stands for no timed path,"
    puts $file "as for hold from a reset, which the constraints cut.\n"
    puts $file ".. list-table::\n   :header-rows: 1\n"
    puts $file "   * - Interface\n     - Port\n     - Clock\n     - Figure"
    foreach corner $corners {
      puts $file "     - Model $corner\n     - Block $corner"
    }
    foreach key $rows {
      lassign $key interface name clock figure
      puts $file "   * - $interface\n     - ``$name``\n     - $clock\n     - $figure"
      foreach corner $corners {
        foreach side {model block} {
          set value "missing"
          if {[info exists value_of($key,$side,$corner)]} {
            set value $value_of($key,$side,$corner)
          }
          puts $file "     - $value"
        }
      }
    }
    close $file
    puts "Wrote $table_file"
  }

  default {
    error "Unknown view $view: give VIEW as lef, netlist, sdc, timing, check, compare or compare_table"
  }
}

step "Done"
