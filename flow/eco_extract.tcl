# Routed ECO: extraction and report of a round

set flow_corners {SS TT FF}
source flow/setup.tcl
source flow/clock_nets.tcl
source flow/eco_procs.tcl
set label eco$::env(ECO_ROUND)

read_db $::env(ECO_ROUTED)
setup_design
read_flow_constraints

# Extract, and annotate every corner with the one SPEF
step "Extracting"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
puts "Saved $::env(ECO_SPEF)"
read_routed_parasitics $::env(ECO_SPEF)

# Report slack, slew and the Vt mix
step "Reporting"
report_corners $label
report_slew_counts $label
lassign [slvt_count] cells slvt
puts [format "Cells: %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
report_stage $label
step "Finished"
