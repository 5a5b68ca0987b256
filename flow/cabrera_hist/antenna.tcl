# -----------------------------------------------------------------------------
# antenna.tcl
# Top antenna repair on the routed database after the repair rounds
# -----------------------------------------------------------------------------

# The repair rounds reroute the nets that they touch and leave their antenna
# misses alone: inside a round, after its incremental route, the detailed
# router refused the diode repair's guides (DRT-0352, r15). The whole top
# sign-off run of r16 found 12 nets over the Metal3 ratio (worst word_data[30]
# at 442.5 against 200). This stage puts a diode beside each gate pin that the
# antenna check marks, routes those nets again on their own and checks again.

source $::env(FLOW_DIR)/libraries.tcl

read_db $::env(IN_DB)

set block   [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports
set diode   [[ord::get_db] findMaster sg13g2_antennanp]

# The gate pins under a violated rule, from check_antennas' report: each
# 'Pin:' block that holds a line marked VIOLATED
proc violated_pins {report} {
  set pins {}
  set pin  ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^Net:} $line]} {
      set pin ""
    } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
      lappend pins $pin
      set pin ""
    }
  }
  close $file
  return [lsort -unique $pins]
}

set before [check_antennas -report_file $reports/antenna_before.rpt]
set pins   [violated_pins $reports/antenna_before.rpt]
puts "Antenna nets before: $before, gate pins marked: [llength $pins]"
if {$before > 0 && ![llength $pins]} {
  error "check_antennas found $before nets, but no marked pin was read from its report"
}

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

if {[llength $pins]} {
  remove_fillers
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.50
  set_global_routing_layer_adjustment Metal3 0.25
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.10
  global_route -start_incremental

  # Every other cell keeps its place
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set count 0
  set nets  {}
  foreach name $pins {
    set slash [string last / $name]
    set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna pin $name: no such instance"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set net   [$iterm getNet]
    set cell  [odb::dbInst_create $block $diode antenna_eco_[incr count]]
    lassign [$inst getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    lappend nets $net
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Antenna diodes: $count on [llength [lsort -unique $nets]] nets"
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/antenna_congestion.rpt

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/antenna_drc.rpt -save_guide_updates -verbose 1
}

set after [check_antennas -report_file $reports/antenna_after.rpt]
puts "Antenna nets after: $after"

# A net that still breaks the ratio with its diodes is one long run on one
# layer: the bypass input into u_byp/stage1_q[43] ran 1.3 mm up the corridor
# on Metal2 with four diodes at its gate and kept a ratio of 1,158 (r19).
# Such a net gets a repeater half way between its driver and the marked gate,
# which cuts the run in two, and both halves are routed again.
if {$after > 0} {
  set pins [violated_pins $reports/antenna_after.rpt]
  if {![llength $pins]} {
    error "check_antennas found $after nets, but no marked pin was read from its report"
  }
  remove_fillers
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.50
  set_global_routing_layer_adjustment Metal3 0.25
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.10
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set count 0
  set nets  {}
  foreach name $pins {
    set slash [string last / $name]
    set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set net   [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      puts "Antenna pin $name: no driving cell, left to the check"
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$iterm getAvgXY] found gx gy
    set x [ord::dbu_to_microns [expr {($dx + $gx) / 2}]]
    set y [ord::dbu_to_microns [expr {($dy + $gy) / 2}]]
    set repeater antenna_repeater_[incr count]_
    insert_buffer -load_pins [get_pins $name] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
      -buffer_name $repeater -net_name $repeater
    lappend nets $net [$block findNet $repeater]
    puts [format "Antenna pin %s: repeater %s at %.0f %.0f um" $name $repeater $x $y]
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach net [lsort -unique $nets] {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/antenna_repeater_congestion.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/antenna_repeater_drc.rpt -save_guide_updates -verbose 1
  set after [check_antennas -report_file $reports/antenna_final.rpt]
  puts "Antenna repeaters: $count; antenna nets after them: $after"
}

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
