# -----------------------------------------------------------------------------
# config.mk
# Top synthesis settings
# -----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export DESIGN_NAME      = cabrera_hist
export DESIGN_NICKNAME  = cabrera_hist

export VERILOG_FILES    = $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv) \
                          $(wildcard $(PROJECT_DIR)/rtl/quad/*.sv) \
                          $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)

# The partition is hardened on its own and placed from its abstract
export SYNTH_BLACKBOXES = hist_quad
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/cabrera_hist/canonicalize.tcl
export SDC_FILE        ?= $(PROJECT_DIR)/flow/sdc/cabrera_hist_func.sdc
