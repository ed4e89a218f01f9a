# Clock gate copies

proc pin_position {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Copy each clock gate once for every square of its registers
# The tree builder gives a gate with 40 to 60 registers four leaves of its
# own, each spread over up to 35 um, which is beyond the leaf reach budget.
# A copy of the gate at each square of the grid drives only the registers
# in that square, so the builder balances the copies as sinks of the
# parent tree and no leaf below them reaches beyond the square.
proc copy_clock_gates {square_um {most_sinks 100000}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set square [expr {int($square_um * $dbu)}]
  set copies [dict create]
  set total 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set bins [dict create]
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [pin_position $iterm] x y
      dict lappend bins [list [expr {$x / $square}] [expr {$y / $square}]] $iterm
    }
    dict set copies [$output getName] [list $output]
    if {[dict size $bins] == 0 || [llength [$output getITerms]] > $most_sinks + 1} {
      continue
    }
    set index 0
    dict for {key iterms} $bins {
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [pin_position $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $iterms]}]
      set y [expr {$sum_y / [llength $iterms]}]
      # Keep the first square on the gate itself
      if {$index == 0} {
        $inst setLocation $x $y
        incr index
        continue
      }
      set name "[$inst getName]_copy$index"
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      dict lappend copies [$output getName] $net
      incr index
      incr total
    }
  }
  puts "  $total gate copies"
  return $copies
}
