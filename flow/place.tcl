# Placement

source flow/setup.tcl

read_db $build_dir/scan.odb
setup_design
read_func_constraints

# Buffer the ports and drop the synthesis buffers, which the timing-driven
# pass would otherwise rebuild net by net
# The case analysis on scan_mode is lifted while the ports and large nets
# are buffered, because the resizer skips a constant net. The pin still
# switches in shift mode, where its slew is checked.
step "Buffering ports"
remove_buffers
unset_case_analysis [get_ports scan_mode]
buffer_ports

# Place without the pins, then put the pins beside their logic
step "Placing without pins"
set density 0.62
global_placement -skip_io -density $density
constrain_pins
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Buffer scan_en and the other large nets on this first placement, so
# that the timing-driven pass does not rebuild their trees at every
# reweighting
step "Buffering large nets"
source flow/scan_enable.tcl
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_mode]

# Timing-driven placement
step "Timing-driven placement"
global_placement -timing_driven -timing_driven_net_reweight_overflow {40} \
  -density $density -pad_left 1 -pad_right 1

# Scan chains
step "Stitching scan chains"
source flow/stitch.tcl

# Read the constraints again, which time each scan port by its chain
read_func_constraints

# Move each output port's buffer beside its pin
# buffer_ports leaves these buffers beside the logic, where they drive the
# long wire to the pin: in run signoff_second the output ports were the
# worst data transitions (scan_out[7] 309 ps, pim_coef_data[27] 222 ps at
# SS). Beside the pin the buffer drives the pin alone, and the long wire
# moves to its input, where repair_design buffers it.
step "Moving the output port buffers to their pins"
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers [[$bterm getNet] getITerms]
  if {[llength $drivers] != 1} {
    continue
  }
  set buffer [[lindex $drivers 0] getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  incr moved
}
puts "Output port buffers moved to their pins: $moved"

# Repair slew, capacitance and fanout, then setup, then legalize
# The worst placed paths are the rotate processors' partial products,
# whose operand registers fan out through four levels of buffers. Setup is
# repaired to a 20 ps margin here, ahead of the clock tree, so that the
# routed database's ECO is left only the last picoseconds.
step "Repairing and legalizing"
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 50
detailed_placement
check_placement -verbose

# Stop on a supply that does not reach a cell
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report, save, and stop on an unconstrained endpoint
step "Reporting"
save_stage placed
estimate_parasitics -placement
report_stage place
# The scan input of each chain's first flip-flop is driven by a scan_in
# port, whose paths are cut in func and timed in shift, so those 16 pins
# are the only endpoints allowed to stay unconstrained here.
check_setup -verbose -unconstrained_endpoints > $build_dir/reports/place_check_setup.rpt
set unconstrained {}
foreach line [split [exec cat $build_dir/reports/place_check_setup.rpt] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
    continue
  }
  set head 0
  if {[string match */SI $line]} {
    # Walk back through the port buffers to the driving port
    set net [get_nets -of_objects [get_pins $line]]
    for {set level 0} {$level < 64 && !$head} {incr level} {
      foreach port [get_ports -quiet -of_objects $net] {
        if {[string match scan_in* [get_name $port]]} {
          set head 1
        }
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} {
        break
      }
      set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
      if {[llength $inputs] != 1} {
        break
      }
      set net [get_nets -of_objects $inputs]
    }
  }
  if {!$head} {
    lappend unconstrained $line
  }
}
if {[llength $unconstrained] > 0} {
  puts [join $unconstrained "\n"]
  error "Timing setup is incomplete, see $build_dir/reports/place_check_setup.rpt"
}
puts "Unconstrained endpoints: none besides the scan chain heads"

