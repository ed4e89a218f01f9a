# Clock leaf reach

source flow/setup.tcl
source flow/clock_nets.tcl
source scripts/targets.tcl
source scripts/leaf_reach.tcl

# Read the database
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL  input: set ODB to a placed database"
  puts "check_leaf_reach: FAIL"
  exit 1
}
puts "check_leaf_reach: reading $::env(ODB)"
read_db $::env(ODB)

# Judge every leaf against the budget
set over [report_leaf_reach $target(leaf_reach_um)]
puts "check_leaf_reach: [expr {$over ? "FAIL" : "PASS"}]"
exit [expr {$over > 0}]
