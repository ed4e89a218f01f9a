# Clock net classes

# Classify a load pin of a clock net
# Register and SRAM clock pins are sinks. Buffers, inverters and clock
# gates are tree cells, which pass the clock on.
proc clock_load_kind {iterm} {
  global clock_kind_cache
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {![info exists clock_kind_cache($key)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$lib_pin ne "" && [get_property $lib_pin is_register_clock]} {
      set clock_kind_cache($key) sink
    } elseif {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      set clock_kind_cache($key) tree
    } elseif {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
      set clock_kind_cache($key) tree
    } else {
      set clock_kind_cache($key) other
    }
  }
  return $clock_kind_cache($key)
}

# Sort the clock nets below the clock pins into trunk, leaf and mixed
# A trunk net drives tree cells only, a leaf net sinks only, and a mixed
# net both. The tree builder's dummy loads, whose outputs are open, are
# neither.
proc clock_net_classes {{ports {core_clk smp_clk fab_clk}}} {
  set block [ord::get_db_block]
  set classes [dict create trunk {} leaf {} mixed {}]
  set seen [dict create]
  foreach port $ports {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      set sinks 0
      set tree_cells 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [clock_load_kind $iterm] {
          sink {
            incr sinks
          }
          tree {
            set outputs {}
            foreach output [[$iterm getInst] getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend outputs [$output getNet]
              }
            }
            if {[llength $outputs] > 0} {
              incr tree_cells
              lappend pending {*}$outputs
            }
          }
        }
      }
      if {$sinks > 0 && $tree_cells > 0} {
        dict lappend classes mixed $net
      } elseif {$sinks > 0} {
        dict lappend classes leaf $net
      } else {
        dict lappend classes trunk $net
      }
    }
  }
  return [list [dict get $classes trunk] [dict get $classes leaf] [dict get $classes mixed]]
}

# Keep room beside the clock cells' pins
# Two sites each side (0.108 um) keep other cells' pins off three M3 and
# two M4 tracks beside each pin of a tree cell, so that the trunk's via
# stack can rise from the pin within its landing. The padding lives only
# in the session, so every stage sets it before it legalizes.
proc pad_clock_cells {} {
  lassign [clock_net_classes] trunk_nets leaf_nets mixed_nets
  set cells [dict create]
  foreach net [concat $trunk_nets $leaf_nets $mixed_nets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
      dict set cells [$driver getInst] 1
    }
  }

  # Pad by database instance, since escaped names defeat get_cells
  foreach inst [dict keys $cells] {
    dpl::set_padding_inst $inst 2 2
  }
  puts "Padding [dict size $cells] clock tree cells by 2 sites each side"
}
