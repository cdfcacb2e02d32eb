# ==============================================================================
# common.mk  ORFS settings shared by roc_slice and roc_top
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_DIR      := $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The design description lists each level's RTL files
design_files = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/$(1).json'))['files']))"))

export SYNTH_HDL_FRONTEND = slang

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Flops and clock buffers come from the first Vt, so it must not be SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# The kit's SRAM views are typical only, so each corner list carries them.
SRAM_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_64x64

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_SCRIPT            = $(PROJECT_ROOT)/flow/synth.tcl
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export CLOCK_GATE_MIN_FLOPS    = 2
