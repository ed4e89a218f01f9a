# Detailed routing of a routed ECO round

source flow/setup.tcl

read_db $::env(ECO_GROUTE)
setup_design
if {![grt::have_routes]} {
  error "The database holds no global routes"
}

# Route on the global router's layers
# A stop is reported through the exit status: 3 for a pin without access
# point (DRT-1231), which the round answers by routing those nets again.
step "Detailed routing"
set_routing_layers -signal M2-M7 -clock M5-M6
if {[catch {detailed_route \
    -output_drc $::env(ECO_DRC) \
    -drc_report_iter_step 4 \
    -droute_end_iter 40 \
    -verbose 1} message]} {
  puts "Detailed routing stopped: $message"
  flush stdout
  if {[string match *DRT-1231* $message]} {
    exit 3
  }
  exit 1
}

# Save before anything else reads the routes
# Extraction drops the router's patches from the database in memory, and
# a database saved after it lost them (M2 minimum-area and V1 enclosure
# markers at sign-off).
write_db $::env(ECO_ROUTED)
puts "Saved $::env(ECO_ROUTED)"

# Check antennas, connections and markers
check_antennas -report_file $::env(ECO_DRC).antennas
if {![design_is_routed]} {
  puts "Some nets are not routed"
  exit 4
}
set markers 0
if {[file exists $::env(ECO_DRC)]} {
  set report [open $::env(ECO_DRC)]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
}
puts "DRC markers after detailed routing: $markers"
step "Finished"
