# -----------------------------------------------------------------------------
# diode_passes.tcl
# Diodes beside marked gate pins on a routed database, and the joined count
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/landing_sites.tcl

set ::diode_pass_serial 0

# A diode on the site beside each given gate pin (inst/pin), routed with its
# net; the cells that a diode covers are legalized and routed again, the
# others stay locked. Needs a global route in the session. Returns the count.
proc diode_pass {pins tag fill_cells} {
  set block   [ord::get_db_block]
  set diode   [[ord::get_db] findMaster sg13g2_antennanp]
  set reports $::env(LEVEL_DIR)/reports
  remove_fillers
  global_route -start_incremental
  set targets {}
  foreach name [lsort -unique $pins] {
    set slash [string last / $name]
    set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "diode pass: no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "diode pass: no connected pin $name"
    }
    lappend targets $inst $iterm
  }
  landing::start
  foreach {inst iterm} $targets {
    if {![[$inst getMaster] isBlock]} {
      landing::keep $inst
    }
  }
  set added {}
  foreach {inst iterm} $targets {
    set cell [odb::dbInst_create $block $diode ${tag}_diode_[incr ::diode_pass_serial]]
    [$cell findITerm A] connect [$iterm getNet]
    lappend added $cell {*}[landing::place $cell {*}[landing::pin_point $iterm] 20.0]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  landing::release
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/${tag}_congestion.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/${tag}_drc.rpt -save_guide_updates -verbose 1
  return [expr {[llength $targets] / 2}]
}

# check_antennas takes a net with a driver or a diode anywhere as guarded at
# every metal level, as does the kit's deck. A gate whose low wire reaches its
# driver or diode only through a higher level is not guarded at the low
# levels, and the kit's rule counted with each diffusion only where it is
# joined reads it over the limit while both pass. joined_ratio.py makes that
# count on this session's database, and this returns each gate pin
# (inst/pin) over the given share of the limit. The count takes a partition's output pin as no diffusion, sees
# no metal inside a partition, and takes an SRAM's own wire from its abstract.
proc joined_pins {tag share} {
  set ::env(JOINED_DB)    $::env(LEVEL_DIR)/${tag}_joined.odb
  set ::env(JOINED_OUT)   $::env(LEVEL_DIR)/reports/${tag}_joined.txt
  set ::env(JOINED_SHARE) $share
  write_db $::env(JOINED_DB)
  file delete -force $::env(JOINED_OUT)
  if {[catch {exec openroad -python -exit $::env(FLOW_DIR)/joined_ratio.py 2>@1} result]} {
    error "joined_ratio.py failed: $result"
  }
  file delete -force $::env(JOINED_DB)
  foreach line [split $result \n] {
    if {[string match "Joined ratios:*" $line] || [string match "  *" $line]} {
      puts $line
    }
  }
  if {![file exists $::env(JOINED_OUT)]} {
    error "joined_ratio.py wrote no result"
  }
  set file [open $::env(JOINED_OUT)]
  set pins {}
  foreach line [split [read $file] \n] {
    if {$line ne ""} {
      lappend pins [lindex [split $line " "] 0]
    }
  }
  close $file
  return $pins
}

# Joined passes: a diode beside each gate pin over the share, twice at most.
# Returns the pins still over it.
proc joined_passes {tag share fill_cells} {
  set pins [joined_pins ${tag}_joined0 $share]
  set pass 0
  while {[llength $pins] && $pass < 2} {
    incr pass
    set count [diode_pass $pins ${tag}_joined$pass $fill_cells]
    set pins  [joined_pins ${tag}_joined$pass $share]
    puts [format "Joined pass %d: diodes %d, gate pins over %.0f%% of the rule after it: %d" \
      $pass $count [expr {100 * $share}] [llength $pins]]
  }
  return $pins
}
