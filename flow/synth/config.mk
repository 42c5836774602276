# Polmont-SCD synthesis settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Design
export DESIGN_NAME ?= scd
export DESIGN_NICKNAME ?= $(DESIGN_NAME)
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/scd_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Corner and cells
# Synthesize at the slow corner, because the flow's default corner is the fast one.
export CORNER = WC
# The first Vt named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Structure
# Keep the netlist flat, and registers named after the RTL, for the equivalence proofs.
export SYNTH_HIERARCHICAL = 0

# Mapping
# Leave adders to ABC and map for delay, because the kit's full-adder cells are slow at this clock.
export ADDER_MAP_FILE =
# Keep registers out of memory read ports, where they would lose their RTL names.
export SYNTH_ARGS = -noabc -nordff
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Memories in logic
# Allow the slices' log and root tables (512 words of up to 18 bits), which are read-only and map to gates.
export SYNTH_MEMORY_MAX_BITS = 16384

# Logs
# Log at full verbosity, because the flow's default level drops the front end's error messages.
export YOSYS_FLAGS = -Q
