# ============================================================================
# config.mk : synthesis settings of the stripe partition
# ============================================================================

FEX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
RTL_DIR  ?= $(FEX_ROOT)/rtl

# ============================================================================
# Design
# ============================================================================

export PLATFORM           = asap7
export DESIGN_NAME        = fex_stripe
export DESIGN_NICKNAME    = fex_stripe

export VERILOG_FILES      = $(sort $(wildcard $(RTL_DIR)/common/*.sv $(RTL_DIR)/stripe/*.sv))
export SYNTH_HDL_FRONTEND = slang

export FEX_SDC_DIR        = $(FEX_ROOT)/flow/constraints
export SDC_FILE           = $(FEX_SDC_DIR)/fex_stripe.func.sdc

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ============================================================================
# Synthesis
# ============================================================================

# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# The kit's full-adder map is left out, so ABC maps the adders for delay.
export ADDER_MAP_FILE          =

# Modules keep their names so that constraints can find crossings and
# synchronizers, and the placer sees the data path units.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL  = $(FEX_ROOT)/flow/synth/keep_array_names.tcl
