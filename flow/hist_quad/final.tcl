# -----------------------------------------------------------------------------
# final.tcl
# Partition GDS, netlist, abstract and one corner's timing view
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, a view takes another corner's
# clock-to-output and hides hold misses at the top
set corner $::env(CORNER)

set_thread_count 4
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}

read_db $::env(IN_DB)

# ---- Timing view ------------------------------------------------------------

# write_timing_model counts an input's driving cell into every arc, which
# the top's own drivers then count again. The view is written from a copy
# of the constraints without them.
set file [open $::env(SDC_FILE)]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text

set view_sdc $::env(LEVEL_DIR)/hist_quad_view_$corner.sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file

set ::clock_tree_built 1
read_sdc  $view_sdc
read_spef $::env(IN_SPEF)

# The top adds its own source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name hist_quad_$corner -cell_name hist_quad \
  $::env(LEVEL_DIR)/hist_quad_$corner.lib

# ---- Layout views -----------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/hist_quad.lef

  set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  write_verilog -remove_cells $fill_cells $::env(OUT_VERILOG)

  # The platform's layer properties name no LEF and read every LEF beside the
  # DEF, among them this partition's own abstract. The copy names the kit's
  # views by absolute path and reads nothing else.
  set lefs ""
  foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    append lefs "<lef-files>$lef</lef-files>"
  }
  set file [open $::env(PLATFORM_DIR)/sg13g2.lyt]
  set tech [read $file]
  close $file
  regsub {<lef-files></lef-files>} $tech $lefs tech
  regsub {<read-lef-with-def>true} $tech {<read-lef-with-def>false} tech

  set tech_file $::env(LEVEL_DIR)/hist_quad_stream.lyt
  set file [open $tech_file w]
  puts -nonewline $file $tech
  close $file

  set kit      $::env(PDK_ROOT)/ihp-sg13g2
  set cell_gds [list \
    $kit/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $kit/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds]

  # The SRAM's bit-cell kit holds cells without shapes of their own
  set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

  exec klayout -zz \
    -rd design_name=hist_quad \
    -rd in_def=$::env(IN_DEF) \
    -rd in_files=$cell_gds \
    -rd seal_file= \
    -rd out_file=$::env(OUT_GDS) \
    -rd tech_file=$tech_file \
    -rd layer_map=$kit/libs.tech/klayout/tech/sg13g2.map \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
}
