# Clock routing ahead of the signals

source flow/setup.tcl
source flow/clock_nets.tcl

read_db $build_dir/groute.odb
setup_design
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "The database holds no global routes"
}

# Hold the signal nets out of the router
# A special net is left alone by the detailed router, and its pins stay
# in the way of the clock wires as they will be for the signals. Its
# guides must go as well, since the router refuses a range that misses
# any guide's layer (DRT-0155), so they are kept here and put back after.
lassign [clock_net_classes] trunk_nets leaf_nets mixed_nets
if {[llength $mixed_nets] > 0} {
  error "Mixed clock nets: [join [lmap net [lrange $mixed_nets 0 4] {$net getName}] ", "]"
}
set clock_nets [dict create]
foreach net [concat $trunk_nets $leaf_nets] {
  dict set clock_nets $net 1
}
set held [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $clock_nets $net]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set held $net $guides
  $net clearGuides
  $net setSpecial
}
puts "Clock nets: [llength $trunk_nets] trunk, [llength $leaf_nets] leaf; signal nets held: [dict size $held]"

# Route the clock alone, with M6 on top
step "Detailed routing of the clock nets"
set_routing_layers -signal M2-M6 -clock M5-M6
detailed_route \
  -output_drc $build_dir/reports/clock_route_drc.rpt \
  -droute_end_iter 20 \
  -verbose 1

# Give the signal nets back with their guides
dict for {net guides} $held {
  $net clearSpecial
  foreach guide $guides {
    lassign $guide layer via_layer x_min y_min x_max y_max congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect guide_box $x_min $y_min $x_max $y_max] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}
save_stage clock_routed
