# Routed ECO: routing again the nets of pins without access point

source flow/setup.tcl
source flow/clock_nets.tcl

read_db $::env(ECO_GROUTE)
setup_design
read_flow_constraints
set block [ord::get_db_block]

# Find the nets of the reported pins
step "Finding the nets of the reported pins"
set nets [dict create]
set pin_boxes {}
set file [open $::env(ECO_PINS)]
set pins [split [string trim [read $file]] "\n"]
close $file
foreach name $pins {
  set slash [string last / $name]
  set owner [string range $name 0 [expr {$slash - 1}]]
  set term [string range $name [expr {$slash + 1}] end]
  set net NULL
  if {$owner eq "PIN"} {
    set bterm [$block findBTerm $term]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    }
  } else {
    set inst [$block findInst $owner]
    if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
      puts "No pin $name in the database"
      continue
    }
    set net [[$inst findITerm $term] getNet]
    lappend pin_boxes [$inst getBBox]
  }
  if {$net ne "NULL"} {
    dict set nets [$net getName] $net
  }
}
puts "Pins reported: [llength $pins], their nets: [dict size $nets]"

# Add the nets of the cells that abut those pins' cells
# Only from the second retry on, when the pins' own nets were not enough.
if {$::env(ECO_NEIGHBORS)} {
  set neighbors 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach pin_box $pin_boxes {
      if {[$box xMin] <= [$pin_box xMax] && [$box xMax] >= [$pin_box xMin]
          && [$box yMin] <= [$pin_box yMax] && [$box yMax] >= [$pin_box yMin]} {
        incr neighbors
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  puts "Cells at those pins' cells: $neighbors, nets now: [dict size $nets]"
}

# Destroy their wires
set leaf_nets {}
lassign [clock_net_classes] trunk leaf mixed
foreach net $leaf {
  lappend leaf_nets [$net getName]
}
set has_leaf 0
dict for {name net} $nets {
  puts "Routing again: $name"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$name in $leaf_nets} {
    set has_leaf 1
  }
}

# Route them globally again, unless told to keep their guides
# A leaf clock net among them keeps every one of them on M2 to M4.
if {!$::env(ECO_KEEP_GUIDES)} {
  step "Routing the nets globally"
  set guided_before 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      incr guided_before
    }
  }
  dict for {name net} $nets {
    grt::add_net_to_route $net
  }
  if {$has_leaf} {
    set_routing_layers -signal M2-M4 -clock M5-M6
  } else {
    set_routing_layers -signal M2-M7 -clock M5-M6
  }
  global_route -verbose
  set guided_after 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      incr guided_after
    }
  }
  puts "Nets with guides: $guided_before before, $guided_after after"
  if {$guided_after < $guided_before} {
    puts "Global routing dropped guides"
    exit 5
  }
}

# Save for the detailed router
write_db $::env(ECO_GROUTE_NEXT)
puts "Saved $::env(ECO_GROUTE_NEXT)"
step "Finished"
