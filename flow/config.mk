# Synthesis of calvia_ppu in OpenROAD-flow-scripts; every later stage is our own Tcl.

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = calvia_ppu
export DESIGN_NICKNAME = calvia_ppu
export PLATFORM        = asap7

export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 952

# Map at the slow corner, where the design is timed.
export CORNER = WC

# Flops and the clock tree take the first threshold voltage named.
export ASAP7_USE_VT = LVT RVT SLVT

# Arithmetic is mapped by ABC for delay, without the stock full and half
# adder cells and without the ABC pass of Yosys's coarse synthesis.  ABC's
# speed script is kept: it left 12.5% SLVT cells, well under the 25% cap.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
