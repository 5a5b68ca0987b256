# -----------------------------------------------------------------------------
# clock_schedule.tcl
# Scheduled clock offsets, skew and insertion by corner
# -----------------------------------------------------------------------------

# Reads SCHEDULE_DB, SDC_FILE, PLATFORM_DIR and LIBS_SLOW, LIBS_FAST and
# LIBS_TYP from the environment. Parasitics come from SCHEDULE_SPEF_DIR/CORNER.spef
# where that is set, else from placement. SCHEDULE_REFERENCE_DB is the
# database before hold repair, where there is one.

set clock_name clk_core
set corners    {slow fast typ}

# ---- Limits -----------------------------------------------------------------

set offset_plan        -1.000
set offset_tolerance    0.200
set spread_limit        0.800
set insertion_limit     5.100
set slew_limit          0.150
set hold_share_limit   10.0

# ---- One corner -------------------------------------------------------------

# A session loads one corner's views only, as sign-off does, so that no other
# corner's delays leak into the clock arrivals. Each result is one line:
# RESULT key value.
if {[info exists ::env(SCHEDULE_CORNER)]} {
  set corner $::env(SCHEDULE_CORNER)
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty $lib
  }
  read_db $::env(SCHEDULE_DB)

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(SCHEDULE_SPEF_DIR)]} {
    read_spef $::env(SCHEDULE_SPEF_DIR)/$corner.spef
  } else {
    estimate_parasitics -placement
  }

  # Register arrivals are the midpoint of early and late, as the port budgets use
  lassign [::clock_arrival::measure $clock_name] name registers means
  if {![dict size $means]} {
    puts "RESULT error $clock_name reaches no register with a propagated clock"
    exit 1
  }
  set mean     [lindex [dict values $means] 0]
  set arrivals {}
  set latest   0.0
  dict for {pin by_corner} $registers {
    lappend arrivals [lindex [dict values $by_corner] 0]
    set late   [dict values [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]]
    set latest [expr {max($latest, [tcl::mathfunc::max {*}$late])}]
  }
  puts "RESULT registers [llength $arrivals]"
  puts "RESULT mean [expr {$mean * 1e9}]"
  puts "RESULT spread [expr {([tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]) * 1e9}]"

  # Macro clock pins
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [get_cells [$inst getName]]
    }
  }
  set macro_clocks {}
  foreach pin [get_pins -of_objects $macros -filter "is_clock == 1"] {
    set vertex   [lindex [$pin vertices] 0]
    set found    [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $found $clock_name]} {
      continue
    }
    lappend macro_clocks $pin
    set arrival [lindex [dict values [dict get $found $clock_name]] 0]
    set late    [dict values [::clock_arrival::edges $vertex rise max]]
    set latest  [expr {max($latest, [tcl::mathfunc::max {*}$late])}]
    puts "RESULT offset:[get_full_name $pin] [expr {($arrival - $mean) * 1e9}]"
  }
  puts "RESULT macro_pins [llength $macro_clocks]"
  puts "RESULT insertion [expr {$latest * 1e9}]"

  # Clock pin slew, registers and macros
  set slew 0.0
  foreach pin [concat [all_registers -clock_pins] $macro_clocks] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts "RESULT slew $slew"

  puts "RESULT setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]"
  puts "RESULT hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]"
  exit 0
}

# ---- Hold buffers -----------------------------------------------------------

# Hold repair names its buffers hold<N>. With a reference database, every
# buffer or delay cell that is new since then counts as well.
proc standard_cells {database} {
  set db    [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      dict set cells [$inst getName] [list [$master getName] [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]]
    }
  }
  odb::dbDatabase_destroy $db
  return $cells
}

set cells [standard_cells $::env(SCHEDULE_DB)]
set known {}
if {[info exists ::env(SCHEDULE_REFERENCE_DB)]} {
  set known [standard_cells $::env(SCHEDULE_REFERENCE_DB)]
}
set total 0.0
set hold  0.0
set count 0
dict for {name cell} $cells {
  lassign $cell master area
  set total [expr {$total + $area}]
  set added [expr {[dict size $known] && ![dict exists $known $name] && [regexp {^sg13g2_(buf|dlygate)} $master]}]
  if {[regexp {^hold[0-9]+$} $name] || $added} {
    set hold [expr {$hold + $area}]
    incr count
  }
}
set hold_share [expr {100.0 * $hold / $total}]

# ---- Corners ----------------------------------------------------------------

set results {}
foreach corner $corners {
  set ::env(SCHEDULE_CORNER) $corner
  if {[catch {exec openroad -no_init -exit [info script] 2>@1} output]} {
    puts $output
    puts "CLOCK SCHEDULE FAIL: the $corner corner session stopped"
    exit 1
  }
  foreach line [split $output \n] {
    if {[regexp {^RESULT (\S+) (.*)$} $line -> key value]} {
      dict set results $corner $key $value
    }
  }
}
unset ::env(SCHEDULE_CORNER)

# ---- Table ------------------------------------------------------------------

set failed 0
proc row {group planned slow fast typ within} {
  puts [format "%-26s %9s %9s %9s %9s  %s" $group $planned $slow $fast $typ $within]
}
proc verdict {pass} {
  if {!$pass} {
    set ::failed 1
  }
  return [expr {$pass ? "yes" : "no"}]
}
proc value {corner key} {
  return [format %.3f [dict get $::results $corner $key]]
}

puts "Clock $clock_name, [file tail $::env(SCHEDULE_DB)], [expr {[info exists ::env(SCHEDULE_SPEF_DIR)] ? "extracted" : "placement"}] parasitics, ns"
puts ""
row group planned slow fast typical within
row "mean register arrival" - [value slow mean] [value fast mean] [value typ mean] -

# A database without macro clock pins can't show the schedule
if {[dict get $results slow macro_pins] == 0} {
  row "macro clock pins" [format %.3f $offset_plan] none none none [verdict 0]
}
foreach key [lsort -dictionary [dict keys [dict get $results slow]]] {
  if {![string match offset:* $key]} {
    continue
  }
  set slow [dict get $results slow $key]
  row [string range $key 7 end] [format %.3f $offset_plan] [value slow $key] [value fast $key] [value typ $key] \
    [verdict [expr {abs($slow - $offset_plan) <= $offset_tolerance}]]
}

set spread [tcl::mathfunc::max [dict get $results slow spread] [dict get $results fast spread]]
row "register spread" [format "<= %.3f" $spread_limit] [value slow spread] [value fast spread] [value typ spread] \
  [verdict [expr {$spread <= $spread_limit}]]
row "insertion delay" [format "<= %.3f" $insertion_limit] [value slow insertion] [value fast insertion] [value typ insertion] \
  [verdict [expr {[dict get $results slow insertion] <= $insertion_limit}]]
row "clock pin slew" [format "<= %.3f" $slew_limit] [value slow slew] [value fast slew] [value typ slew] \
  [verdict [expr {[dict get $results typ slew] <= $slew_limit}]]
row "hold buffer area %" [format "< %.1f" $hold_share_limit] [format %.2f $hold_share] - - \
  [verdict [expr {$hold_share < $hold_share_limit}]]

puts ""
puts [format "Registers %d, hold buffers %d (%.0f of %.0f um2)" [dict get $results slow registers] $count $hold $total]
puts [format "Setup WNS slow %.3f, hold WNS fast %.3f" [dict get $results slow setup_wns] [dict get $results fast hold_wns]]
puts [expr {$failed ? "CLOCK SCHEDULE FAIL" : "CLOCK SCHEDULE PASS"}]
exit $failed
