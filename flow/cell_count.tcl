# -----------------------------------------------------------------------------
# cell_count.tcl
# Synthesized cells by unit, buffers left out
# -----------------------------------------------------------------------------

yosys -import

lassign $argv top netlist report
set libs [lrange $argv 3 end]

set liberty {}
foreach lib $libs {
  read_liberty -lib $lib
  lappend liberty -liberty $lib
}
read_verilog $netlist
hierarchy -top $top

# Mapping and pass-through buffers are rebuilt after placement
delete {t:sg13g2_buf_*}
setattr -mod -unset keep_hierarchy *
flatten

# ---- Units ------------------------------------------------------------------

set units {}
foreach cell [tee -q -s result.string select -list $top/*] {
  set name [lindex [split $cell /] 1]
  if {[string match {$*} $name]} {
    continue
  }
  set parts [split [string trimleft $name \\] .]
  if {[llength $parts] > 1} {
    dict incr units [lindex $parts 0]
  }
}

set out [open $report w]
puts $out [format "%-16s %8s %8s %12s" unit cells flops area_um2]

proc count {selection liberty} {
  set text [tee -q -s result.string stat {*}$liberty $selection]
  regexp {(\d+)\s+\S+\s+cells} $text -> cells
  set flops 0
  foreach {-> number} [regexp -all -inline {\n\s+(\d+)\s+\S+\s+sg13g2_s?dfr\S+} $text] {
    incr flops $number
  }
  regexp {Chip area for [^:]*: ([0-9.]+)} $text -> area
  return [list $cells $flops $area]
}

foreach unit [lsort [dict keys $units]] {
  lassign [count "$top/c:$unit.*" $liberty] cells flops area
  puts $out [format "%-16s %8d %8d %12.0f" $unit $cells $flops $area]
}

lassign [count $top $liberty] cells flops area
puts $out [format "%-16s %8d %8d %12.0f" total $cells $flops $area]
close $out
