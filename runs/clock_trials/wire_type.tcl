# Wire type of routed nets

# Encode a net's wire again with every path of the given type (FIXED or ROUTED)
# The detailed router takes a net as fixed when its first path is FIXED,
# and then neither rips it up nor reroutes it. The geometry is copied op
# by op, so only the type bits of the path opcodes change.
proc set_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set ids [dict create]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set id [$decoder getJunctionId]
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        lappend ops [list path [$decoder getLayer]]
      } \
      $odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue] [$decoder getLayer]]
      } \
      $odb::dbWireDecoder_SHORT {
        lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer]]
      } \
      $odb::dbWireDecoder_VWIRE {
        lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer]]
      } \
      $odb::dbWireDecoder_POINT {
        lappend ops [list point $id [$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point_ext $id [$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend ops [list via $id [$decoder getVia]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via $id [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_RECT {
        # getRect takes references, which the Tcl binding cannot pass;
        # the four offsets are the op's own datum and the next three
        set rect {}
        for {set index $id} {$index < $id + 4} {incr index} {
          lappend rect [$wire getData $index]
        }
        lappend ops [list rect $rect]
      } \
      $odb::dbWireDecoder_ITERM {
        lappend ops [list iterm [$decoder getITerm]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [$decoder getBTerm]]
      } \
      $odb::dbWireDecoder_RULE {
        error "[$net getName]: wire with a non-default rule"
      } \
      default {
        error "[$net getName]: unknown wire opcode $op"
      }
  }

  # Encode again, mapping the junction ids
  set wire_type [expr {$type eq "FIXED" ? "FIXED" : "ROUTED"}]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $ops {
    set kind [lindex $item 0]
    switch -- $kind {
      path {
        $encoder newPath [lindex $item 1] $wire_type
      }
      junction {
        $encoder newPath [dict get $ids [lindex $item 1]] $wire_type
        # The decoder gives the junction's layer; the encoder takes it from the point
      }
      short {
        $encoder newPathShort [dict get $ids [lindex $item 1]] [lindex $item 2] $wire_type
      }
      vwire {
        $encoder newPathVirtualWire [dict get $ids [lindex $item 1]] [lindex $item 2] $wire_type
      }
      point {
        lassign [lindex $item 2] x y
        dict set ids [lindex $item 1] [$encoder addPoint $x $y]
      }
      point_ext {
        lassign [lindex $item 2] x y ext
        dict set ids [lindex $item 1] [$encoder addPoint $x $y $ext]
      }
      via {
        dict set ids [lindex $item 1] [$encoder addVia [lindex $item 2]]
      }
      tech_via {
        dict set ids [lindex $item 1] [$encoder addTechVia [lindex $item 2]]
      }
      rect {
        $encoder addRect {*}[lindex $item 1]
      }
      iterm {
        $encoder addITerm [lindex $item 1]
      }
      bterm {
        $encoder addBTerm [lindex $item 1]
      }
    }
  }
  $encoder end
  $net setWireType $wire_type
  return 1
}

# Opcodes and data of a wire, with the type bits of each opcode masked
proc wire_signature {net} {
  set wire [$net getWire]
  set items {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend items [expr {[$wire getOpcode $index] & 0x1f}] [$wire getData $index]
  }
  return $items
}
