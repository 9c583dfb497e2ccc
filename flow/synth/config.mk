SYNTH_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SYNTH_DIR)/../..)

export DESIGN_NAME = interference_scanner
export PLATFORM = asap7

# sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# macros
RAM_VIEWS = fakeram_256x64 fakeram7_256x32 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach ram,$(RAM_VIEWS),$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(RAM_VIEWS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib)

# libraries
# LVT comes first, so flops and clock buffers are LVT. ABC reads SLVT cells at
# 1.5 times their area, which keeps SLVT to the critical gates.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SLVT_AREA_WEIGHT = 1.5

# The platform assigns DONT_USE_CELLS after this file is read, so the list is
# forced here. DFFHQx4 has no scan twin, so flops map to DFFHQNx1.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# mapping
# The stock full- and half-adder map and the synth pass's own ABC run both
# give slower arithmetic at this period.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(SYNTH_DIR)/synth.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R

# A gate over fewer flops takes more area than their enable multiplexers.
export CLOCK_GATE_MIN_FLOPS = 4

# database
export POST_SYNTH_TCL = $(SYNTH_DIR)/post_synth.tcl
