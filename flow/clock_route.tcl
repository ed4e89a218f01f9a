# Clock routing ahead of the signals

source flow/setup.tcl
source flow/clock_nets.tcl
source scripts/targets.tcl

# CLOCK_PASS=trunk routes the trunk nets on the global-route database,
# CLOCK_PASS=leaf then the leaf nets on the trunk pass's database.
set pass $::env(CLOCK_PASS)
if {$pass eq "trunk"} {
  read_db $build_dir/groute.odb
} else {
  read_db $build_dir/clock_trunk.odb
}
setup_design
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [[ord::get_db] getTech]
if {![grt::have_routes]} {
  error "The database holds no global routes"
}
lassign [clock_net_classes] trunk_nets leaf_nets mixed_nets
if {[llength $mixed_nets] > 0} {
  error "Mixed clock nets: [join [lmap net [lrange $mixed_nets 0 4] {$net getName}] ", "]"
}
set routed [dict create]
foreach net [expr {$pass eq "trunk" ? $trunk_nets : [concat $trunk_nets $leaf_nets]}] {
  dict set routed $net 1
}

# Hold the other nets out of the router
# A special net is left alone by the detailed router, and its pins stay in
# the way as they will be for the signals. Its guides must go as well,
# since the router refuses a range that misses any guide's layer
# (DRT-0155), so they are kept here and put back after.
set held [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $routed $net]} {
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
puts "Clock nets: [llength $trunk_nets] trunk, [llength $leaf_nets] leaf; routing the $pass nets, [dict size $held] nets held"

# Block M2 to M4 outside the trunk pins' landings
# The router takes M2 to M4 for short trunk runs between pins, since a
# guide is only a cost. In the trunk pass those layers are obstructed
# everywhere but within a window around each trunk pin, 0.4 um inside the
# specification's 1.0 um landing so that a wire shared between the windows
# of two pins stays within the landing of one.
set obstructions {}
if {$pass eq "trunk"} {
  set margin [expr {round(($target(pin_access_um) - 0.4) * $dbu)}]
  set windows {}
  foreach net $trunk_nets {
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
      lappend boxes {*}[lmap bpin [$bterm getBPins] {$bpin getBBox}]
    }
    foreach box $boxes {
      lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }

  # Cut the die into bands at the window edges, and obstruct the gaps
  set die [$block getDieArea]
  set ys [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    lappend ys [expr {max($y1, [$die yMin])}] [expr {min($y2, [$die yMax])}]
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  for {set index 0} {$index < [llength $ys] - 1} {incr index} {
    set y_low [lindex $ys $index]
    set y_high [lindex $ys [expr {$index + 1}]]
    set spans {}
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      if {$y1 < $y_high && $y2 > $y_low} {
        lappend spans [list $x1 $x2]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend rects [list $x $y_low $x1 $y_high]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < [$die xMax]} {
      lappend rects [list $x $y_low [$die xMax] $y_high]
    }
  }
  foreach layer_name {M2 M3 M4} {
    set layer [$tech findLayer $layer_name]
    foreach rect $rects {
      set obstruction [odb::dbObstruction_create $block $layer {*}$rect]
      $obstruction setExceptPGNetsObstruction
      lappend obstructions $obstruction
    }
  }
  puts "Landing windows: [llength $windows], obstructions on M2 to M4: [llength $obstructions]"
}

# Route with M6 on top
step "Detailed routing of the $pass nets"
set_routing_layers -signal M2-M6 -clock M5-M6
detailed_route \
  -output_drc $build_dir/reports/clock_${pass}_drc.rpt \
  -droute_end_iter 30 \
  -verbose 1

# Give the held nets back with their guides
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
dict for {net guides} $held {
  $net clearSpecial
  foreach guide $guides {
    lassign $guide layer via_layer x_min y_min x_max y_max congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect guide_box $x_min $y_min $x_max $y_max] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}

# Save
set unrouted [lmap net [dict keys $routed] {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unrouted] > 0} {
  error "Clock nets without wires: [join [lrange $unrouted 0 4] ", "]"
}
save_stage [expr {$pass eq "trunk" ? "clock_trunk" : "clock_routed"}]
