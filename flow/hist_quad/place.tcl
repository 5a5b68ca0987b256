# -----------------------------------------------------------------------------
# place.tcl
# Partition global placement, repair and detailed placement
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/buffer_chains.tcl

read_db  $::env(LEVEL_DIR)/4_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# ---- Global placement -------------------------------------------------------

# The second pass is timing-driven. At the top it ended 0.8 ns better than
# placement for wire length followed by the same repair, with scan flops in.
set density 0.60

global_placement -skip_io -density $density
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4}
global_placement -density $density -timing_driven

# ---- Spare cells ------------------------------------------------------------

# Four clusters on a grid between the bank rows and four inside the units
# where a late change is most likely
source $::env(FLOW_DIR)/spare_cells.tcl
place_spare_cells {2 2} {4 250 1485 937} {u_readout 2 u_cfg 1 u_decode 1} clk_core

# ---- Repair -----------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
remove_buffer_chains

# A second round repairs what the removed chains leave behind
repair_timing -setup -skip_last_gasp
remove_buffer_chains

# ---- Detailed placement -----------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
hold_spare_cells

# Every placed cell's rails must now reach a supply pin
check_power_grid -net VDD -error_file $::env(LEVEL_DIR)/reports/grid_vdd.rpt
check_power_grid -net VSS -error_file $::env(LEVEL_DIR)/reports/grid_vss.rpt

write_db $::env(LEVEL_DIR)/5_place.odb

# ---- Reports ----------------------------------------------------------------

set banks       [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *]
set bank_inputs [get_pins -of_objects $banks -filter "direction == input"]
set registers   [all_registers -edge_triggered]

set classes [list \
  "SRAM read"            [list -from $banks] \
  "Bank write"           [list -to $bank_inputs] \
  "Input ports"          [list -from [all_inputs -no_clocks]] \
  "Output ports"         [list -to [all_outputs]] \
  "Register to register" [list -from $registers -to $registers]]

source $::env(FLOW_DIR)/report_placed.tcl
