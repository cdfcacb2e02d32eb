# ==============================================================================
# config.mk  roc_top synthesis configuration
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = roc_top
export DESIGN_NICKNAME = roc_top
export VERILOG_FILES   = $(call design_files,roc_top)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/roc_top.flow.sdc

# The hardened slice is a macro here, with its own abstract and views
export SYNTH_BLACKBOXES = roc_slice
