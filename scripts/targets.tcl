# Layout targets

# Clock tree
set clock_ports {core_clk smp_clk fab_clk}
set target(skew_percent) 5.0
set target(insertion_ps) 400.0

# Leaf reach budget
# The longest distance from a leaf driver to its farthest sink that M2 to
# M4 wire carries within the clock slew limit, as derived in the
# specification, section Clock tree.
set target(leaf_reach_um) 14.0

# Clock routing layers
# A trunk net must still drop through M2 to M4 to reach its buffer pins on
# M1, so lower-layer wire within pin_access_um of one of its own pins is
# counted as pin access and reported apart.
set trunk_layers {M5 M6}
set leaf_layers {M2 M3 M4}
set target(pin_access_um) 1.0

# Cells and utilization
set target(slvt_percent) 28.0
set target(floorplan_utilization_percent) 53.0
set target(floorplan_utilization_tolerance) 1.0
set target(routed_utilization_percent) 70.0

# Tighten a target from the environment
# TARGET_<NAME> (for example TARGET_SLVT_PERCENT=20) is taken only where it
# is stricter, so that a trial of a check never loosens the project's bar.
foreach name [array names target] {
  set variable TARGET_[string toupper $name]
  if {![info exists ::env($variable)]} {
    continue
  }
  set value $::env($variable)
  if {![string is double -strict $value]} {
    error "$variable is not a number: $value"
  }
  if {$value < $target($name)} {
    puts "Target $name tightened from $target($name) to $value by $variable"
    set target($name) $value
  } else {
    puts "Target $name stays at $target($name): $variable = $value would loosen it"
  }
}
