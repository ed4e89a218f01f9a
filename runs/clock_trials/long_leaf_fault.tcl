# Leaf reach check on a deliberately long leaf
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set inst [$block findInst clkbuf_leaf_1_smp_clk_regs]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 40000}] $y
puts "Moved [$inst getName] from [expr {$x / 1000.0}] to [expr {($x + 40000) / 1000.0}] um"
write_db $::env(OUT_ODB)
