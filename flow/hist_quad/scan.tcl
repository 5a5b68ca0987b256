# -----------------------------------------------------------------------------
# scan.tcl
# Scan flop replacement ahead of the power grid
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl

read_db  $::env(LEVEL_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)

# Replacement must come before the grid: scan_replace crashes on a database
# that holds one. Chains are stitched by location after placement.
set_dft_config \
  -max_chains                4 \
  -clock_mixing              no_mix \
  -scan_enable_name_pattern  scan_en \
  -scan_in_name_pattern      "scan_in\[{}\]" \
  -scan_out_name_pattern     "scan_out\[{}\]"
report_dft_config
scan_replace

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $master]} {
    dict incr flops $master
  }
}
dict for {master count} $flops {
  puts [format "%-20s %6d" $master $count]
}

write_db $::env(LEVEL_DIR)/3_scan.odb
