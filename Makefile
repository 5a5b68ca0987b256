# -----------------------------------------------------------------------------
# Makefile
# Partition and top build, synthesis to placement
# -----------------------------------------------------------------------------

SHELL          := /usr/bin/env bash
.SHELLFLAGS    := -o pipefail -c
.DELETE_ON_ERROR:

PROJECT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD          ?= $(PROJECT)/build
THREADS        ?= 6

QUAD           := $(BUILD)/hist_quad
TOP            := $(BUILD)/cabrera_hist

# ---- Kit --------------------------------------------------------------------

PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM           := RM_IHPSG13_2P_512x32_c2_bm_bist

CELL_SLOW      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_TYP       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_FAST      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_SLOW      := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_TYP       := $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C
SRAM_FAST      := $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

export FLOW_DIR     := $(PROJECT)/flow
export PLATFORM_DIR
export THREADS
export QT_QPA_PLATFORM := offscreen
export TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF       := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# ---- Sources ----------------------------------------------------------------

LIB_RTL        := $(wildcard rtl/lib/*.sv)
QUAD_RTL       := $(wildcard rtl/quad/*.sv)
TOP_RTL        := $(wildcard rtl/top/*.sv)

QUAD_SDC       := $(PROJECT)/flow/sdc/hist_quad_func.sdc
TOP_SDC        := $(PROJECT)/flow/sdc/cabrera_hist_func.sdc

# Every stage session reads these
QUAD_COMMON    := flow/libraries.tcl $(QUAD_SDC)
TOP_COMMON     := flow/libraries.tcl $(TOP_SDC)

# ---- Tools ------------------------------------------------------------------

TIME           := env time -f 'Elapsed %e s, peak memory %M kB'
OPENROAD       := $(TIME) openroad -no_init -exit -threads $(THREADS)

define synthesize
	rm -rf $(BUILD)/$(1)/1_* $(BUILD)/$(1)/objects $(BUILD)/$(1)/logs/1_*
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk \
	  SDC_FILE=$(2) \
	  NUM_CORES=$(THREADS) \
	  WORK_HOME=$(BUILD)/$(1) \
	  RESULTS_DIR=$(BUILD)/$(1) \
	  LOG_DIR=$(BUILD)/$(1)/logs \
	  REPORTS_DIR=$(BUILD)/$(1)/reports \
	  OBJECTS_DIR=$(BUILD)/$(1)/objects \
	  $(BUILD)/$(1)/1_2_yosys.v
	yosys -q -c $(FLOW_DIR)/cell_count.tcl -- $(1) $(BUILD)/$(1)/1_2_yosys.v \
	  $(BUILD)/$(1)/reports/cell_count.txt $(CELL_SLOW) $(SRAM_SLOW)
endef

# A stage reads the previous stage's database and writes its own. The fourth
# argument names one corner for a session that must see no other.
define stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): $(2)$(if $(4), $(4)) -> $(BUILD)/$(1)/logs/$(2)$(if $(4),_$(4)).log"
	@cd $(BUILD)/$(1) && \
	  LEVEL_DIR=$(BUILD)/$(1) \
	  SDC_FILE=$(3) \
	  CORNER=$(4) \
	  MACRO_LEFS="$($(1)_LEFS)" \
	  LIBS_SLOW="$($(1)_LIBS_SLOW)" \
	  LIBS_TYP="$($(1)_LIBS_TYP)" \
	  LIBS_FAST="$($(1)_LIBS_FAST)" \
	  $(OPENROAD) $(FLOW_DIR)/$(1)/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2)$(if $(4),_$(4)).log
endef

.PHONY: all hist_quad cabrera_hist ci-flow clean
all: hist_quad cabrera_hist

# ---- Scan chains ------------------------------------------------------------

# Chains are stitched by location on the placed database, before the clock tree
define stitch
	@mkdir -p $(BUILD)/$(1)/logs
	cd $(BUILD)/$(1) && \
	  IN_DB=$(BUILD)/$(1)/5_place.odb \
	  OUT_DB=$(BUILD)/$(1)/5_1_scan.odb \
	  SCAN_NETLIST=$(BUILD)/$(1)/5_1_scan.v \
	  SCAN_REPORT=$(BUILD)/$(1)/scan_chains.txt \
	  SCAN_PLAN="$(2)" \
	  SCAN_BLOCK_REPORTS="$(3)" \
	  SDC_FILE=$(4) \
	  LIBS_SLOW="$($(1)_LIBS_SLOW)" \
	  LIBS_FAST="$($(1)_LIBS_FAST)" \
	  $(OPENROAD) $(FLOW_DIR)/scan_stitch.tcl 2>&1 | tee $(BUILD)/$(1)/logs/scan_stitch.log
endef

# ---- Partition --------------------------------------------------------------

hist_quad: $(QUAD)/6_final.gds $(QUAD)/hist_quad.lef $(QUAD)/hist_quad_typ.lib $(QUAD)/hist_quad_fast.lib

hist_quad_LEFS      := $(SRAM_DIR)/lef/$(SRAM).lef
hist_quad_LIBS_SLOW := $(CELL_SLOW) $(SRAM_SLOW)
hist_quad_LIBS_TYP  := $(CELL_TYP) $(SRAM_TYP)
hist_quad_LIBS_FAST := $(CELL_FAST) $(SRAM_FAST)

$(QUAD)/1_2_yosys.v: $(LIB_RTL) $(QUAD_RTL) $(QUAD_SDC) flow/common.mk flow/hist_quad/config.mk \
                     flow/cell_count.tcl
	$(call synthesize,hist_quad,$(QUAD_SDC))

$(QUAD)/2_floorplan.odb: $(QUAD)/1_2_yosys.v flow/hist_quad/floorplan.tcl flow/check_macros.tcl $(QUAD_COMMON)
	$(call stage,hist_quad,floorplan,$(QUAD_SDC))

$(QUAD)/3_scan.odb: $(QUAD)/2_floorplan.odb flow/hist_quad/scan.tcl $(QUAD_COMMON)
	$(call stage,hist_quad,scan,$(QUAD_SDC))

$(QUAD)/4_pdn.odb: $(QUAD)/3_scan.odb flow/hist_quad/pdn.tcl $(QUAD_COMMON)
	$(call stage,hist_quad,pdn,$(QUAD_SDC))

$(QUAD)/5_place.odb: $(QUAD)/4_pdn.odb flow/hist_quad/place.tcl flow/buffer_chains.tcl flow/report_placed.tcl $(QUAD_COMMON)
	$(call stage,hist_quad,place,$(QUAD_SDC))

$(QUAD)/5_1_scan.odb $(QUAD)/5_1_scan.v $(QUAD)/scan_chains.txt &: $(QUAD)/5_place.odb flow/scan_stitch.tcl $(QUAD_COMMON)
	$(call stitch,hist_quad,clk_core 0 3,,$(QUAD_SDC))

# Register tree first, then the bank macros' own branch 1.0 ns ahead of it
$(QUAD)/6_cts.odb $(QUAD)/6_cts_pre_hold.odb &: $(QUAD)/5_1_scan.odb flow/hist_quad/cts.tcl flow/buffer_chains.tcl $(QUAD_COMMON)
	@mkdir -p $(QUAD)/logs
	cd $(QUAD) && IN_DB=$(QUAD)/5_1_scan.odb OUT_DB=$(QUAD)/6_cts.odb PRE_HOLD_DB=$(QUAD)/6_cts_pre_hold.odb \
	  SDC_FILE=$(QUAD_SDC) LIBS_SLOW="$(hist_quad_LIBS_SLOW)" LIBS_FAST="$(hist_quad_LIBS_FAST)" \
	  $(OPENROAD) $(FLOW_DIR)/hist_quad/cts.tcl 2>&1 | tee $(QUAD)/logs/cts.log

# Global and detailed routing with antenna repair, fill and extraction
$(QUAD)/7_1_grt.odb $(QUAD)/6_final.odb $(QUAD)/6_final.def $(QUAD)/6_final.spef &: \
                     $(QUAD)/6_cts.odb flow/hist_quad/route.tcl flow/buffer_chains.tcl $(QUAD_COMMON)
	@mkdir -p $(QUAD)/logs $(QUAD)/reports
	cd $(QUAD) && LEVEL_DIR=$(QUAD) SDC_FILE=$(QUAD_SDC) \
	  LIBS_SLOW="$(hist_quad_LIBS_SLOW)" LIBS_FAST="$(hist_quad_LIBS_FAST)" \
	  IN_DB=$(QUAD)/6_cts.odb GRT_DB=$(QUAD)/7_1_grt.odb OUT_DB=$(QUAD)/6_final.odb \
	  OUT_DEF=$(QUAD)/6_final.def OUT_SPEF=$(QUAD)/6_final.spef \
	  $(OPENROAD) $(FLOW_DIR)/hist_quad/route.tcl 2>&1 | tee $(QUAD)/logs/route.log

# Each corner's timing view is written in a session of its own, so that no
# other corner's clock-to-output leaks into it. The slow session also writes
# the LEF, the netlist and the GDS.
define quad_final
	@mkdir -p $(QUAD)/logs
	cd $(QUAD) && LEVEL_DIR=$(QUAD) SDC_FILE=$(QUAD_SDC) CORNER=$(1) MACRO_LEFS="$(hist_quad_LEFS)" \
	  LIBS_SLOW="$(hist_quad_LIBS_SLOW)" LIBS_TYP="$(hist_quad_LIBS_TYP)" LIBS_FAST="$(hist_quad_LIBS_FAST)" \
	  IN_DB=$(QUAD)/6_final.odb IN_DEF=$(QUAD)/6_final.def IN_SPEF=$(QUAD)/6_final.spef \
	  OUT_GDS=$(QUAD)/6_final.gds OUT_VERILOG=$(QUAD)/6_final.v \
	  $(OPENROAD) $(FLOW_DIR)/hist_quad/final.tcl 2>&1 | tee $(QUAD)/logs/final_$(1).log
endef

$(QUAD)/6_final.gds $(QUAD)/6_final.v $(QUAD)/hist_quad.lef $(QUAD)/hist_quad_slow.lib &: \
                     $(QUAD)/6_final.odb flow/hist_quad/final.tcl $(QUAD_SDC)
	$(call quad_final,slow)

$(QUAD)/hist_quad_typ.lib: $(QUAD)/6_final.odb flow/hist_quad/final.tcl $(QUAD_SDC)
	$(call quad_final,typ)

$(QUAD)/hist_quad_fast.lib: $(QUAD)/6_final.odb flow/hist_quad/final.tcl $(QUAD_SDC)
	$(call quad_final,fast)

# ---- Top --------------------------------------------------------------------

cabrera_hist: $(TOP)/6_final.gds $(TOP)/6_final.v

cabrera_hist_LEFS      := $(SRAM_DIR)/lef/$(SRAM).lef $(QUAD)/hist_quad.lef
cabrera_hist_LIBS_SLOW := $(CELL_SLOW) $(SRAM_SLOW) $(QUAD)/hist_quad_slow.lib
cabrera_hist_LIBS_TYP  := $(CELL_TYP) $(SRAM_TYP) $(QUAD)/hist_quad_typ.lib
cabrera_hist_LIBS_FAST := $(CELL_FAST) $(SRAM_FAST) $(QUAD)/hist_quad_fast.lib

# Synthesis sees the partition as a black box, so it needs no views of it
$(TOP)/1_2_yosys.v: $(LIB_RTL) $(QUAD_RTL) $(TOP_RTL) $(TOP_SDC) flow/common.mk flow/cabrera_hist/config.mk \
                    flow/cabrera_hist/canonicalize.tcl flow/cell_count.tcl
	$(call synthesize,cabrera_hist,$(TOP_SDC))

$(TOP)/2_floorplan.odb: $(TOP)/1_2_yosys.v $(QUAD)/hist_quad.lef $(QUAD)/hist_quad_slow.lib $(QUAD)/hist_quad_fast.lib \
                        flow/cabrera_hist/floorplan.tcl flow/check_macros.tcl $(TOP_COMMON)
	$(call stage,cabrera_hist,floorplan,$(TOP_SDC))

$(TOP)/3_scan.odb: $(TOP)/2_floorplan.odb flow/cabrera_hist/scan.tcl $(TOP_COMMON)
	$(call stage,cabrera_hist,scan,$(TOP_SDC))

$(TOP)/4_pdn.odb: $(TOP)/3_scan.odb flow/cabrera_hist/pdn.tcl $(TOP_COMMON)
	$(call stage,cabrera_hist,pdn,$(TOP_SDC))

$(TOP)/5_place.odb: $(TOP)/4_pdn.odb flow/cabrera_hist/place.tcl flow/buffer_chains.tcl flow/report_placed.tcl $(TOP_COMMON)
	$(call stage,cabrera_hist,place,$(TOP_SDC))

$(TOP)/5_1_scan.odb $(TOP)/5_1_scan.v $(TOP)/scan_chains.txt &: $(TOP)/5_place.odb $(QUAD)/scan_chains.txt flow/scan_stitch.tcl $(TOP_COMMON)
	$(call stitch,cabrera_hist,clk_core 16 21 clk_apb 22 22 clk_pix 23 23,hist_quad $(QUAD)/scan_chains.txt,$(TOP_SDC))

# Register trees first, then the partitions' H branch from the port, and the
# line buffers 1.0 ns ahead of the top's registers
$(TOP)/6_cts.odb $(TOP)/6_cts_pre_hold.odb &: $(TOP)/5_1_scan.odb flow/cabrera_hist/cts.tcl flow/clock_branch.tcl \
                    flow/buffer_chains.tcl $(TOP_COMMON)
	@mkdir -p $(TOP)/logs
	cd $(TOP) && IN_DB=$(TOP)/5_1_scan.odb OUT_DB=$(TOP)/6_cts.odb PRE_HOLD_DB=$(TOP)/6_cts_pre_hold.odb \
	  SDC_FILE=$(TOP_SDC) LIBS_SLOW="$(cabrera_hist_LIBS_SLOW)" LIBS_FAST="$(cabrera_hist_LIBS_FAST)" \
	  $(OPENROAD) $(FLOW_DIR)/cabrera_hist/cts.tcl 2>&1 | tee $(TOP)/logs/cts.log

# Global and detailed routing with port buffers, edge diodes, fill and extraction
$(TOP)/7_1_grt.odb $(TOP)/6_route.odb $(TOP)/6_route.def $(TOP)/6_route.spef &: \
                    $(TOP)/6_cts.odb flow/cabrera_hist/route.tcl flow/buffer_chains.tcl $(TOP_COMMON)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	cd $(TOP) && LEVEL_DIR=$(TOP) SDC_FILE=$(TOP_SDC) \
	  LIBS_SLOW="$(cabrera_hist_LIBS_SLOW)" LIBS_FAST="$(cabrera_hist_LIBS_FAST)" \
	  IN_DB=$(TOP)/6_cts.odb GRT_DB=$(TOP)/7_1_grt.odb OUT_DB=$(TOP)/6_route.odb \
	  OUT_DEF=$(TOP)/6_route.def OUT_SPEF=$(TOP)/6_route.spef \
	  $(OPENROAD) $(FLOW_DIR)/cabrera_hist/route.tcl 2>&1 | tee $(TOP)/logs/route.log

# Sign-off's own extraction of the routed database, at each corner
ECO_SPEF       := $(TOP)/eco_extraction/parasitics
$(ECO_SPEF)/slow_1p08V_125C.spef $(ECO_SPEF)/fast_1p32V_m40C.spef &: $(TOP)/6_route.odb $(TOP)/6_route.def
	signoff run signoff/cabrera_hist.toml -D stage=6_route --only parasitics --out $(TOP)/eco_extraction

# One repair round on the routed database against that extraction
$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.spef &: $(TOP)/6_route.odb \
                    $(ECO_SPEF)/slow_1p08V_125C.spef $(ECO_SPEF)/fast_1p32V_m40C.spef \
                    flow/cabrera_hist/eco.tcl flow/buffer_chains.tcl $(TOP_COMMON)
	cd $(TOP) && LEVEL_DIR=$(TOP) SDC_FILE=$(TOP_SDC) \
	  LIBS_SLOW="$(cabrera_hist_LIBS_SLOW)" LIBS_FAST="$(cabrera_hist_LIBS_FAST)" \
	  IN_DB=$(TOP)/6_route.odb IN_SPEF_SLOW=$(ECO_SPEF)/slow_1p08V_125C.spef \
	  IN_SPEF_FAST=$(ECO_SPEF)/fast_1p32V_m40C.spef OUT_DB=$(TOP)/6_final.odb \
	  OUT_DEF=$(TOP)/6_final.def OUT_SPEF=$(TOP)/6_final.spef \
	  $(OPENROAD) $(FLOW_DIR)/cabrera_hist/eco.tcl 2>&1 | tee $(TOP)/logs/eco.log

# The GDS takes the partition's own GDS in place of its abstract
$(TOP)/6_final.gds $(TOP)/6_final.v &: $(TOP)/6_final.odb $(TOP)/6_final.def $(QUAD)/6_final.gds flow/cabrera_hist/final.tcl
	@mkdir -p $(TOP)/logs
	cd $(TOP) && LEVEL_DIR=$(TOP) MACRO_LEFS="$(cabrera_hist_LEFS)" QUAD_GDS=$(QUAD)/6_final.gds \
	  IN_DB=$(TOP)/6_final.odb IN_DEF=$(TOP)/6_final.def \
	  OUT_GDS=$(TOP)/6_final.gds OUT_VERILOG=$(TOP)/6_final.v \
	  $(OPENROAD) $(FLOW_DIR)/cabrera_hist/final.tcl 2>&1 | tee $(TOP)/logs/final.log

# ---- Checks -------------------------------------------------------------------

.PHONY: scan-sim scan-sim-broken clock-schedule clock-schedule-broken reset-sim reset-sim-broken flat-timing

# Every chain of both levels' final netlists
scan-sim: $(QUAD)/6_final.v $(QUAD)/scan_chains.txt $(TOP)/6_final.v $(TOP)/scan_chains.txt scan-sim-broken
	python3 scripts/scan_shift_sim.py --top hist_quad \
	  --netlist $(QUAD)/6_final.v \
	  --chains $(QUAD)/scan_chains.txt --work $(QUAD)/scan_sim
	python3 scripts/scan_shift_sim.py --top cabrera_hist \
	  --netlist $(TOP)/6_final.v --netlist $(QUAD)/6_final.v \
	  --chains $(TOP)/scan_chains.txt --work $(TOP)/scan_sim

# The broken case must fail on its second chain and pass its first
scan-sim-broken:
	mkdir -p $(BUILD)/scan_broken
	python3 scripts/scan_shift_sim.py --top scan_pair \
	  --netlist tests/cases/scan_broken/netlist.v \
	  --chains tests/cases/scan_broken/scan_chains.txt \
	  --work $(BUILD)/scan_broken > $(BUILD)/scan_broken/result.txt; test $$? -eq 1
	cat $(BUILD)/scan_broken/result.txt
	grep -q '^chain  0 .* PASS' $(BUILD)/scan_broken/result.txt
	grep -q '^chain  1 .* FAIL' $(BUILD)/scan_broken/result.txt
	grep -q '^SCAN FAIL' $(BUILD)/scan_broken/result.txt

# Scheduled offsets, skew, insertion and hold-buffer share; exit 1 on a miss
clock-schedule: $(QUAD)/6_cts.odb $(QUAD)/6_cts_pre_hold.odb clock-schedule-broken
	SCHEDULE_DB=$(QUAD)/6_cts.odb SCHEDULE_REFERENCE_DB=$(QUAD)/6_cts_pre_hold.odb SDC_FILE=$(QUAD_SDC) \
	  LIBS_SLOW="$(hist_quad_LIBS_SLOW)" LIBS_FAST="$(hist_quad_LIBS_FAST)" LIBS_TYP="$(hist_quad_LIBS_TYP)" \
	  openroad -no_init -exit scripts/clock_schedule.tcl | tee $(QUAD)/reports/clock_schedule.txt

# A database without the tree must fail the schedule
clock-schedule-broken: $(QUAD)/5_1_scan.odb
	! SCHEDULE_DB=$(QUAD)/5_1_scan.odb SDC_FILE=$(QUAD_SDC) \
	  LIBS_SLOW="$(hist_quad_LIBS_SLOW)" LIBS_FAST="$(hist_quad_LIBS_FAST)" LIBS_TYP="$(hist_quad_LIBS_TYP)" \
	  openroad -no_init -exit scripts/clock_schedule.tcl > $(QUAD)/reports/clock_schedule_broken.txt

# Four-state reset of the top's final netlist: no control output unknown
reset-sim: $(TOP)/6_final.v $(QUAD)/6_final.v $(TOP)/scan_chains.txt reset-sim-broken
	python3 scripts/reset_sim.py \
	  --netlist $(TOP)/6_final.v --netlist $(QUAD)/6_final.v \
	  --chains $(TOP)/scan_chains.txt --work $(TOP)/reset_sim

# The pixel line flop cut from its reset must fail
reset-sim-broken: $(TOP)/6_final.v $(QUAD)/6_final.v
	mkdir -p $(BUILD)/reset_broken
	python3 tests/cases/reset_broken/cut_reset.py $(TOP)/6_final.v $(BUILD)/reset_broken/cabrera_hist.v
	python3 scripts/reset_sim.py \
	  --netlist $(BUILD)/reset_broken/cabrera_hist.v --netlist $(QUAD)/6_final.v \
	  --work $(BUILD)/reset_broken > $(BUILD)/reset_broken/result.txt; test $$? -eq 1
	cat $(BUILD)/reset_broken/result.txt
	grep -q '^ERROR pix_line unknown from' $(BUILD)/reset_broken/result.txt
	grep -q '^RESET FAIL' $(BUILD)/reset_broken/result.txt

# Flat timing of both levels' final netlists on sign-off's extraction of
# each, one corner and one mode a session
SIGNOFF_DIR    := $(BUILD)/signoff
FLAT           := $(BUILD)/flat_timing
SLOW_SPEF      := parasitics/slow_1p08V_125C.spef
FAST_SPEF      := parasitics/fast_1p32V_m40C.spef

define flat_timing
	@mkdir -p $(FLAT)
	CORNER=$(1) MODE=$(2) LIBS_SLOW="$(CELL_SLOW) $(SRAM_SLOW)" LIBS_FAST="$(CELL_FAST) $(SRAM_FAST)" \
	  PARTITION_NETLIST=$(QUAD)/6_final.v TOP_NETLIST=$(TOP)/6_final.v \
	  PARTITION_SPEF=$(SIGNOFF_DIR)/hist_quad/$($(3)) TOP_SPEF=$(SIGNOFF_DIR)/cabrera_hist/$($(3)) \
	  SDC_FILE=$(PROJECT)/flow/sdc/cabrera_hist_$(2).sdc \
	  sta -no_init -exit scripts/flat_timing.tcl > $(FLAT)/$(1)_$(2).txt; \
	  status=$$?; tail -1 $(FLAT)/$(1)_$(2).txt; exit $$status
endef

flat-timing: $(QUAD)/6_final.v $(TOP)/6_final.v
	-$(call flat_timing,slow,func,SLOW_SPEF)
	-$(call flat_timing,fast,func,FAST_SPEF)
	-$(call flat_timing,slow,shift,SLOW_SPEF)
	-$(call flat_timing,fast,shift,FAST_SPEF)
	for run in slow_func fast_func slow_shift fast_shift; do grep -q '^FLAT PASS' $(FLAT)/$$run.txt || exit 1; done

# Pictures of both routed levels, for doc/images
.PHONY: pictures
pictures: $(QUAD)/6_final.odb $(TOP)/6_final.odb
	IN_DB=$(QUAD)/6_final.odb OUT_PNG=$(QUAD)/reports/routed.png \
	  openroad -no_init -exit $(FLOW_DIR)/routed_picture.tcl
	IN_DB=$(TOP)/6_final.odb OUT_PNG=$(TOP)/reports/routed.png \
	  openroad -no_init -exit $(FLOW_DIR)/routed_picture.tcl

# ---- Continuous integration -------------------------------------------------

# The partition through placement and scan stitching, and the top's netlist for its constraint
# checks before placement
ci-flow: $(QUAD)/5_1_scan.odb $(TOP)/1_2_yosys.v

clean:
	rm -rf $(QUAD) $(TOP)
