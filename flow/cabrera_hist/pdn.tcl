# -----------------------------------------------------------------------------
# pdn.tcl
# Top power grid, partition hookup and corridor straps
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl

read_db  $::env(LEVEL_DIR)/3_scan.odb
read_sdc $::env(SDC_FILE)

# ---- Supply nets ------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Corridor ---------------------------------------------------------------

set block       [ord::get_db_block]
set core        [$block getCoreArea]
set core_x0     [ord::dbu_to_microns [$core xMin]]
set corridor_x0 [ord::dbu_to_microns [[[$block findInst u_quad1] getBBox] xMax]]
set corridor_x1 [ord::dbu_to_microns [[[$block findInst u_quad2] getBBox] xMin]]

# The corridor's rails are cut off by the partitions, and TopMetal2 runs
# parallel to them. The TopMetal1 pitch is set so that exactly one VDD and
# one VSS strap fall inside the corridor, centred in it.
set strap_width   2.20
set strap_pitch   75.60
set strap_spacing 17.80
set pair_width    [expr {2 * $strap_width + $strap_spacing}]
set pair_x0       [expr {($corridor_x0 + $corridor_x1 - $pair_width) / 2}]
set strap_offset  [expr {fmod($pair_x0 - $core_x0, $strap_pitch)}]

puts [format "Corridor %.2f to %.2f um, straps at %.2f and %.2f um" \
  $corridor_x0 $corridor_x1 $pair_x0 [expr {$pair_x0 + $strap_width + $strap_spacing}]]

# ---- Cell rows and top straps -----------------------------------------------

# Over the partitions TopMetal1 is theirs, so the top's straps there stop at
# their outlines and TopMetal2 crosses them
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset $strap_offset
# The TopMetal2 straps are the block's supply pins, and the chip joins them on
# TopMetal2 itself, so they run out to the die's west and east edges
add_pdn_stripe  -grid core -layer TopMetal2 -width 2.20 -pitch 75.60 -offset 13.60 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---- Partitions -------------------------------------------------------------

define_pdn_grid -name quad -macro -cells hist_quad -voltage_domains CORE -grid_over_pg_pins

add_pdn_connect -grid quad -layers {TopMetal1 TopMetal2}

# ---- Line buffers -----------------------------------------------------------

define_pdn_grid -name buffer -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary -halo {2 2 2 2}

add_pdn_stripe  -grid buffer -layer Metal5 -width 2.00 -pitch 20.00 -offset 5.00

add_pdn_connect -grid buffer -layers {Metal4 Metal5}
add_pdn_connect -grid buffer -layers {Metal5 TopMetal1}

pdngen

# ---- Checks -----------------------------------------------------------------

check_power_grid -net VDD -floorplanning -error_file $::env(LEVEL_DIR)/reports/grid_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $::env(LEVEL_DIR)/reports/grid_vss.rpt

write_db $::env(LEVEL_DIR)/4_pdn.odb
