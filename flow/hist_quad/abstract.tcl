# -----------------------------------------------------------------------------
# abstract.tcl
# Partition abstract LEF and one corner's timing view
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, a view takes another corner's
# clock-to-output and hides hold misses at the top
set corner $::env(CORNER)

set_thread_count $::env(THREADS)
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}

read_db  $::env(LEVEL_DIR)/5_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement

# The top adds its own source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name hist_quad_$corner -cell_name hist_quad \
  $::env(LEVEL_DIR)/hist_quad_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/hist_quad.lef
}
