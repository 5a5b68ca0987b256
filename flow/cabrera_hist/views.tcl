# -----------------------------------------------------------------------------
# views.tcl
# Top abstract and one corner's timing view
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, a view takes another corner's
# clock-to-output and hides hold misses at the chip
set corner $::env(CORNER)

set_thread_count 4
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}

read_db $::env(IN_DB)

# Sign-off extracts after it has unescaped every '\/' in instance and net
# names, and writes '|' as its divider. The names are unescaped here in the
# same way, and the divider is taken from the file below, or the clock nets
# and gate clones with a slash in their names keep no parasitics.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / name]} {
    $object rename $name
  }
}

# ---- Timing view ------------------------------------------------------------

# write_timing_model counts an input's driving cell into every arc, which
# the chip's own drivers then count again. The view is written from a copy
# of the constraints without them.
set file [open $::env(SDC_FILE)]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text

set view_sdc $::env(LEVEL_DIR)/cabrera_hist_view_$corner.sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file

set ::clock_tree_built 1
read_sdc $view_sdc

set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(IN_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(IN_SPEF)
sta::set_path_divider /

# The chip adds its own source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name cabrera_hist_$corner -cell_name cabrera_hist \
  $::env(OUT_LIB)

# ---- Abstract ---------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
