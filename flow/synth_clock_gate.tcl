# Synthesis preparation

# Point every copy of qrd_clock_gate at one cell type, because the slang
# frontend gives each instance its own module
foreach module [tee -q -s result.string select -list-mod qrd_clock_gate*] {
  chtype -map $module qrd_clock_gate
}

# Replace them by the kit's integrated clock gate
techmap -map flow/clock_gate_map.v

# Convert processes without ROMs
# A case table ahead of a register would otherwise become a ROM that takes the
# register into its read port, and the register would be renamed after the
# table.
yosys proc -norom

# Map register arrays to flip-flops
# This must come before the memory passes, which widen the words of an array
# and then name its flip-flops by the bits of the widened word.
memory_collect
memory_map

# Keep state encodings
# A recoded state register keeps its RTL name but not the meaning of its bits.
setattr -set fsm_encoding {"none"} w:*

# Keep every register apart
# Registers with equal next states are not merged, so that each flip-flop
# keeps its own RTL name. Among them are the Gray and binary pointers of each
# asynchronous FIFO, whose top bits are equal, and the crossing must start at
# the Gray register.
setattr -set keep 1 {t:$*dff*}
