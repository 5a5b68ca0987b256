# -----------------------------------------------------------------------------
# common.mk
# Synthesis settings shared by both levels
# -----------------------------------------------------------------------------

export PLATFORM         = ihp-sg13g2
export PROJECT_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ---- Tools ------------------------------------------------------------------

# Evaluated once: the flow's makefiles export every variable to each shell
# they start, and a deferred $(shell) would run again for each of them
export YOSYS_EXE       := $(shell command -v yosys)
export OPENROAD_EXE    := $(shell command -v openroad)
export OPENSTA_EXE     := $(shell command -v sta)
export NUM_CORES       ?= 6

# ---- Bank and line-buffer SRAM ----------------------------------------------

SRAM_DIR                = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM                    = RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS += $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS += $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# Cells are mapped against the slow corner, where timing is signed off
export LIB_FILES        = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# ---- Synthesis --------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1

# The default script maps slow logic on this kit: the area script closes
# timing here for a few percent of area
export ABC_AREA         = 1
