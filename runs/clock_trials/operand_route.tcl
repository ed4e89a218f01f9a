# Operand branch trial, routed: take the two delay buffers off rotate
# processor 1's operand branch on the ECO database of run signoff_third
# (copied as build/flow/eco_base.odb) and route the changed net globally.
# Then, from the repository root:
#   ECO_GROUTE=build/flow/eco3_groute.odb ECO_ROUTED=build/flow/eco.odb \
#     ECO_DRC=build/flow/reports/eco3_drc.rpt openroad -threads 12 -exit flow/eco_route.tcl
#   FLOW_DIR=build/flow openroad -threads 4 -exit flow/finish.tcl
#   FLOW_DIR=build/flow python3 flow/stream.py
set flow_corners {SS}
source flow/setup.tcl
source flow/clock_nets.tcl
source flow/eco_procs.tcl
read_db $build_dir/eco_base.odb
setup_design
read_flow_constraints
set block [ord::get_db_block]
set before [snapshot_cells]
set_routing_layers -signal M2-M7 -clock M5-M6
global_route -start_incremental
foreach name {delaybuf_48_core_clk delaybuf_49_core_clk} {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach load [$output_net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  puts "Removed $name"
}
route_changed_nets $before $build_dir/reports/eco3_congestion.rpt
write_db $build_dir/eco3_groute.odb
