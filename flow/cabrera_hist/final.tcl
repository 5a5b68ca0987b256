# -----------------------------------------------------------------------------
# final.tcl
# Top GDS and netlist
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fill_cells $::env(OUT_VERILOG)

# ---- Stream out -------------------------------------------------------------

# The platform's layer properties name no LEF and read every LEF beside the
# DEF. The copy names the kit's views and the partition's abstract by
# absolute path and reads nothing else.
set lefs ""
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
  append lefs "<lef-files>$lef</lef-files>"
}
set file [open $::env(PLATFORM_DIR)/sg13g2.lyt]
set tech [read $file]
close $file
regsub {<lef-files></lef-files>} $tech $lefs tech
regsub {<read-lef-with-def>true} $tech {<read-lef-with-def>false} tech

set tech_file $::env(LEVEL_DIR)/cabrera_hist_stream.lyt
set file [open $tech_file w]
puts -nonewline $file $tech
close $file

# The partition's own GDS stands in for its abstract
set kit      $::env(PDK_ROOT)/ihp-sg13g2
set cell_gds [list \
  $kit/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $kit/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
  $::env(QUAD_GDS)]

# The SRAM's bit-cell kit holds cells without shapes of their own
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

exec klayout -zz \
  -rd design_name=cabrera_hist \
  -rd in_def=$::env(IN_DEF) \
  -rd in_files=$cell_gds \
  -rd seal_file= \
  -rd out_file=$::env(OUT_GDS) \
  -rd tech_file=$tech_file \
  -rd layer_map=$kit/libs.tech/klayout/tech/sg13g2.map \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
