# ==============================================================================
# config.mk  roc_slice synthesis configuration
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = roc_slice
export DESIGN_NICKNAME = roc_slice

export VERILOG_FILES   = $(call design_files,roc_slice)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/roc_slice.flow.sdc
