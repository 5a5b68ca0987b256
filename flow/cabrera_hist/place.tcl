# -----------------------------------------------------------------------------
# place.tcl
# Top global placement, repair and detailed placement
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/buffer_chains.tcl

read_db  $::env(LEVEL_DIR)/4_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# ---- Global placement -------------------------------------------------------

# The second pass is timing-driven. At the top it ended 0.8 ns better than
# placement for wire length followed by the same repair, with scan flops in.
# At a density of 0.60 the filter packed the band's middle so tightly that
# global routing overflowed there by 13,700 and spilled over the partitions;
# at 0.40 and routability-driven it overflowed by 575 after ten rounds.
set density 0.40

# The corridor's rows below the band are kept for the bypass repeaters. At
# this density the placer spread filter and bypass registers down into it,
# and their wires to the band and the north pins then detoured by millimetres
# through its crowded tracks. Repair places its repeaters after the
# blockage is gone.
set block       [ord::get_db_block]
set corridor_x0 [[[$block findInst u_quad1] getBBox] xMax]
set corridor_x1 [[[$block findInst u_quad2] getBBox] xMin]
set corridor_y1 [[[$block findInst u_quad1] getBBox] yMax]
set corridor    [odb::dbBlockage_create $block $corridor_x0 0 $corridor_x1 $corridor_y1]

global_placement -skip_io -density $density
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} \
  -min_distance 1 -min_distance_in_tracks
global_placement -density $density -timing_driven -routability_driven

odb::dbBlockage_destroy $corridor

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

# Every placed cell's rails must now reach a supply pin
check_power_grid -net VDD -error_file $::env(LEVEL_DIR)/reports/grid_vdd.rpt
check_power_grid -net VSS -error_file $::env(LEVEL_DIR)/reports/grid_vss.rpt

write_db $::env(LEVEL_DIR)/5_place.odb

# ---- Reports ----------------------------------------------------------------

set line_buffers   [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *]
set line_inputs    [get_pins -of_objects $line_buffers -filter "direction == input"]
set quads          [get_cells -hierarchical -filter "ref_name == hist_quad" *]
set quad_inputs    [get_pins -of_objects $quads -filter "direction == input"]
set registers      [all_registers -edge_triggered]

set filter {}
foreach register $registers {
  if {[string match u_filter/* [get_full_name $register]]} {
    lappend filter $register
  }
}

set classes [list \
  "SRAM read"            [list -from $line_buffers] \
  "Line buffer write"    [list -to $line_inputs] \
  "Filter"               [list -from $filter -to $filter] \
  "APB"                  [list -from [get_clocks clk_apb]] \
  "Partition outputs"    [list -from $quads] \
  "Partition inputs"     [list -to $quad_inputs] \
  "Input ports"          [list -from [all_inputs -no_clocks]] \
  "Output ports"         [list -to [all_outputs]] \
  "Register to register" [list -from $registers -to $registers]]

source $::env(FLOW_DIR)/report_placed.tcl
