# -----------------------------------------------------------------------------
# report_placed.tcl
# Placed timing by path class, utilization, layout picture
# -----------------------------------------------------------------------------

# Each level's place.tcl lists its path classes in $classes as name and
# report_checks selection pairs

set report $::env(LEVEL_DIR)/reports/place_timing.rpt
file delete $report

estimate_parasitics -placement

# ---- Summary ----------------------------------------------------------------

set summary [open $report w]
puts $summary "Slow corner, placement parasitics, ideal clocks, derates and uncertainty from the SDC"
puts $summary ""
puts $summary [format "%-24s %10s  %s" class slack_ns endpoint]
foreach {name selection} $classes {
  set ends [find_timing_paths -path_delay max -scenes slow {*}$selection -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts $summary [format "%-24s %10s" $name none]
    continue
  }
  set worst [lindex $ends 0]
  puts $summary [format "%-24s %10.3f  %s" $name [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
}
puts $summary ""

set core        [[ord::get_db_block] getCoreArea]
set core_area   [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area   0.0
set macro_area  0.0
set cells       0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $summary [format "core %.0f um2, %d cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_area $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts $summary [format "wns %.3f ns, tns %.3f ns" [expr {min($wns, 0.0)}] $tns]
close $summary

# ---- Worst paths by class ---------------------------------------------------

foreach {name selection} $classes {
  set file [open $report a]
  puts $file "\n==== $name\n"
  close $file
  report_checks -path_delay max -scenes slow {*}$selection \
    -group_path_count 5 -format end >> $report
  report_checks -path_delay max -scenes slow {*}$selection \
    -fields {fanout capacitance slew} -digits 3 >> $report
}

report_wns
report_tns

# ---- Utilization ------------------------------------------------------------

report_design_area
report_cell_usage

# ---- Picture ----------------------------------------------------------------

# Supply nets are hidden so that cells and macros show. Cells narrower than
# a few pixels are not drawn, so a wide die shows its placement density in
# 25 um bins instead.
set die        [[ord::get_db_block] getDieArea]
set resolution [expr {max([ord::dbu_to_microns [$die dx]] / 1000.0, 3.0)}]
set density    [expr {$resolution > 3.0 ? "true" : "false"}]

gui::set_heatmap Placement GridX 25
gui::set_heatmap Placement GridY 25
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list {Heat Maps/Placement Density} $density] \
  $::env(LEVEL_DIR)/reports/place.png

# ---- Unconstrained endpoints -----------------------------------------------

# check_setup also lists endpoints that only a set_max_delay bounds, so each
# one is looked up. Scan pins and ports wait for chain stitching, and a port
# that carries a forwarded clock is no endpoint. Any other endpoint without
# a constraint stops the stage.
set listing $::env(LEVEL_DIR)/reports/unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $listing

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set unconstrained {}
set file [open $listing]
foreach line [split [read $file] \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  if {[string match */SC? $name] || [string match scan_* $name] || $name in $clock_ports} {
    continue
  }
  set endpoint [get_ports -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_pins -quiet $name]
  }
  if {![llength [find_timing_paths -path_delay max -to $endpoint]]} {
    lappend unconstrained $name
  }
}
close $file

if {[llength $unconstrained]} {
  puts "Unconstrained endpoints: [lrange $unconstrained 0 19]"
  error "[llength $unconstrained] unconstrained endpoints besides unstitched scan pins"
}
