# -----------------------------------------------------------------------------
# pdn.tcl
# Partition power grid and its TopMetal1 supply pins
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

# ---- Cell rows --------------------------------------------------------------

# TopMetal1 straps run across the whole partition and are its supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---- Bank macros ------------------------------------------------------------

# The macros' VDD!, VDDARRAY! and VSS! pins are upright Metal4 bars. Metal5
# straps cross them and carry the supply up to the TopMetal1 straps.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary -halo {2 2 2 2}

add_pdn_stripe  -grid bank -layer Metal5 -width 2.00 -pitch 20.00 -offset 5.00

add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

pdngen

# ---- Checks -----------------------------------------------------------------

# A macro pin or grid shape that reaches no supply pin stops the stage here.
# Cells are checked once they are placed.
check_power_grid -net VDD -floorplanning -error_file $::env(LEVEL_DIR)/reports/grid_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $::env(LEVEL_DIR)/reports/grid_vss.rpt

write_db $::env(LEVEL_DIR)/4_pdn.odb
