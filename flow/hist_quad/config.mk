# -----------------------------------------------------------------------------
# config.mk
# Partition synthesis settings
# -----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export DESIGN_NAME      = hist_quad
export DESIGN_NICKNAME  = hist_quad

export VERILOG_FILES    = $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv) \
                          $(wildcard $(PROJECT_DIR)/rtl/quad/*.sv)
export SDC_FILE        ?= $(PROJECT_DIR)/flow/sdc/hist_quad_func.sdc
