# Detailed routing

set flow_corners {SS FF}
source flow/setup.tcl
source flow/extract.tcl

read_db $build_dir/groute.odb
setup_design
read_flow_constraints
if {![grt::have_routes]} {
  error "The database holds no global routes"
}

# Route on the global router's layers
step "Detailed routing"
set_routing_layers -signal M2-M7 -clock M5-M6
detailed_route \
  -output_drc $build_dir/reports/droute_drc.rpt \
  -drc_report_iter_step 4 \
  -droute_end_iter 40 \
  -verbose 1

# Check antennas, which the kit's technology LEF does not rule
check_antennas -report_file $build_dir/reports/droute_antennas.rpt
if {![design_is_routed]} {
  error "Some nets are not routed"
}

# Save, then report on extracted parasitics
step "Reporting"
save_stage routed
extract_routed
report_stage droute
report_worst_slack -min -digits 3
report_tns -min -digits 3
