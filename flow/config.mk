# Fluke-QRD synthesis settings

export PLATFORM = asap7
export DESIGN_NAME = fluke_qrd
export DESIGN_NICKNAME = fluke_qrd
export WORK_HOME = build/orfs
export NUM_CORES = 4

# Sources
# Take the file list from design.json and leave out simulation models,
# because fakeram7_128x64 is read as a macro from its Liberty view.
export VERILOG_FILES = $(filter-out sim/% %/sim/%,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/func.sdc

# SRAM macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Slow corner, with LVT giving the flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# The stock adder map gives slow carry chains at this size, so adders are
# left to ABC's speed script.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Map for 1111 ps less the 30 ps setup uncertainty, divided by the 1.11
# aging derate of the long-life grade.
export ABC_CLOCK_PERIOD_IN_PS = 974

# Register arrays
# The operand buffers and tables are flip-flop arrays by design, the
# largest being the sequencer's 256 x 20 store (5,120 bits)
export SYNTH_MEMORY_MAX_BITS = 8192

# Hierarchy
# Keep every module so that cells can be counted by unit and the
# synchronizer stages can be found by name after flattening.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Clock gates and registers
# Besides mapping the clock gates, the hook keeps every register apart and
# under its RTL name.
export SYNTH_CANONICALIZE_TCL = flow/synth_clock_gate.tcl
