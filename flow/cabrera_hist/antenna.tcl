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
source $::env(FLOW_DIR)/eco_fixes.tcl

read_db $::env(IN_DB)

set block   [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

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

# A diode beside each marked gate pin, those nets routed again
proc diode_pass {pins tag} {
  set block   [ord::get_db_block]
  set diode   [[ord::get_db] findMaster sg13g2_antennanp]
  set reports $::env(LEVEL_DIR)/reports

  remove_fillers
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.50
  set_global_routing_layer_adjustment Metal3 0.25
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.10
  global_route -start_incremental

  # Each diode lands on the site beside its gate's input (landing_sites.tcl),
  # and the cells that it covers are legalized and routed again
  set targets {}
  foreach name $pins {
    set slash [string last / $name]
    set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna pin $name: no such instance"
    }
    lappend targets $inst [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  }
  landing::start
  foreach {inst iterm} $targets {
    if {![[$inst getMaster] isBlock]} {
      landing::keep $inst
    }
  }
  set count   0
  set nets    {}
  set covered {}
  foreach {inst iterm} $targets {
    set net  [$iterm getNet]
    set cell [odb::dbInst_create $block $diode antenna_${tag}_[incr count]]
    [$cell findITerm A] connect $net
    lappend covered {*}[landing::place $cell {*}[landing::pin_point $iterm] 20.0]
    lappend nets $net
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $covered $inst] < 0} {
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
  foreach inst $covered {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Antenna diodes ($tag): $count on [llength [lsort -unique $nets]] nets"
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/antenna_${tag}_congestion.rpt

  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/antenna_${tag}_drc.rpt -save_guide_updates -verbose 1
}

# ---- Line-buffer inputs from afar ------------------------------------------------

# The line buffers' LEF gives their inputs no antenna area that reaches the
# gates behind them, which lie up to 50 um inside the macro. A stricter count
# of the kit's antenna rule read 266 on LB1's B_ADDR[2], driven by a repair
# buffer away from the pin and joined to it only on a high layer (release
# 1.0, r27). Each input whose driving cell lies more than 20 um from its pin
# gets a diode beside the pin.
set far_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    foreach other [$net getITerms] {
      if {![$other isOutputSignal] || [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        continue
      }
      lassign [$other getAvgXY] found dx dy
      if {abs($dx - $px) + abs($dy - $py) > [ord::microns_to_dbu 20.0]} {
        lappend far_inputs [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
puts "Line-buffer inputs driven from more than 20 um: [llength $far_inputs]"

set pins [lsort -unique [concat $pins $far_inputs]]
if {[llength $pins]} {
  diode_pass $pins eco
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
    set buffer [insert_buffer -load_pins [get_pins $name] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
      -buffer_name $repeater -net_name $repeater]
    set buffer [$block findInst [get_full_name $buffer]]
    set output [[$buffer findITerm X] getNet]
    lappend nets $net $output

    # The diodes beside the gate stay on its old net unless moved: the gate
    # on the repeater's output kept its long Metal3 run without one and read
    # a ratio of 417.9 at sign-off (r25)
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] getName] ne "sg13g2_antennanp"} {
        continue
      }
      lassign [$cell getLocation] cx cy
      lassign [$inst getLocation] ix iy
      if {abs($cx - $ix) + abs($cy - $iy) <= [ord::microns_to_dbu 20]} {
        $other disconnect
        $other connect $output
      }
    }
    puts [format "Antenna pin %s: repeater %s at %.0f %.0f um" $name [$buffer getName] $x $y]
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

# ---- Line-buffer inputs -------------------------------------------------------

# The second round's last slew repair can leave a weak wire buffer driving a
# long net to a line-buffer input after that round's landing cells are set,
# and this stage's detailed routes move the neighbours' wires: LB1's
# A_DIN[15], driven by a buf_1 466 um away, read 0.62 ns at sign-off against
# the SRAM's 0.5952 (r19). The stage extracts its result and gives each
# SRAM input over 80% of that limit a buffer beside its pin, as the rounds
# do, then routes those nets again.
#
# extract_parasitics drops the router's patches of minimum area, which only a
# detailed route puts back: r20's stage landed no input, wrote the database
# after its extraction without routing again, and sign-off's routing check
# found 9,025 Metal2, 582 Metal3 and 330 Metal4 shapes under the minimum
# area. The database is written before the extraction, and written again
# only after a landing's detailed route.
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)

# Sign-off reads the slow corner with 1.12 times the extraction's
# capacitance. The extraction here is scaled by 1.2 for both checks below,
# which leaves 7% for the last routes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
adjust_rc -cc_factor 1.2 -gndc_factor 1.2
write_spef $::env(LEVEL_DIR)/antenna_check.spef
read_spef  $::env(LEVEL_DIR)/antenna_check.spef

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
set limit  [expr {0.8 * 0.5952}]
set landed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
        [[$iterm getNet] getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set pin  [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set name antenna_landing_[expr {[llength $landed] + 1}]_
    set buffer [insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name]
    lappend landed [get_full_name $buffer]
    puts [format "Line-buffer input %s at %.3f ns gets %s" [get_full_name $pin] $slew [get_full_name $buffer]]
  }
}

# ---- Drivers over their load --------------------------------------------------

# This stage's routes come after the last repair round, and the rounds'
# repair_design found capacitance misses that it left as they were. r26's
# whole run found four pins over their limit, worst place13519/X, an
# sg13g2_buf_2 into two partition inputs, at 631.3 fF against 600. Each
# driver over its limit on the scaled extraction takes the next drive
# strength of its cell.
report_check_types -max_capacitance -violators > $reports/antenna_capacitance.rpt
set file [open $reports/antenna_capacitance.rpt]
set lines [split [read $file] \n]
close $file
set resized {}
foreach line $lines {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "capacitance miss at $name: no such instance"
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_)(\d+)$} $master -> family size]} {
    puts "Driver $name ($master) over its load has no larger size, left to sign-off"
    continue
  }
  set larger ""
  foreach candidate {2 4 8 16} {
    if {$candidate > $size && [[ord::get_db] findMaster $family$candidate] ne "NULL"} {
      set larger $family$candidate
      break
    }
  }
  if {$larger eq "" || ![$inst swapMaster [[ord::get_db] findMaster $larger]]} {
    puts "Driver $name ($master) over its load has no larger size, left to sign-off"
    continue
  }
  $inst setPlacementStatus PLACED
  lappend resized [$inst getName]
  puts "Driver $name over its load: $master to $larger"
}
puts "Drivers resized for their load: [llength $resized]"

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach name [concat $landed $resized] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/antenna_landing_congestion.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
if {[llength $landed] || [llength $resized]} {
  detailed_route -output_drc $reports/antenna_landing_drc.rpt -save_guide_updates -verbose 1
}
set detours [reroute_detours 300.0 $reports/antenna_detour_drc.rpt]
set after [check_antennas -verbose -report_file $reports/antenna_landed.rpt]
puts "Line-buffer input buffers: [llength $landed], antenna nets after them: $after"

# ---- Closing passes -----------------------------------------------------------

# The repeaters' and landings' routes can break the rule on nets that were
# clean before: net15074 into u_filter/fanout15076/A read a ratio of 540.9 at
# sign-off (r25). Whatever the check still marks, and every gate over 90% of
# a cumulative limit, gets a diode, twice at most.
set report  $reports/antenna_landed.rpt
set closing 0
set pins    [antenna_marked_pins $report 0.9]
if {$after > 0 && ![llength $pins]} {
  error "check_antennas found $after nets, but no marked pin was read from its report"
}
while {[llength $pins] && $closing < 2} {
  diode_pass $pins closing[incr closing]
  set report $reports/antenna_closing$closing.rpt
  set after  [check_antennas -verbose -report_file $report]
  set pins   [antenna_marked_pins $report 0.9]
  puts "Closing pass $closing: antenna nets after it: $after, gates over 90% or the rule: [llength $pins]"
}

remove_detour_leftovers
if {[llength $landed] || [llength $resized] || $detours || $closing} {
  write_db  $::env(OUT_DB)
  write_def $::env(OUT_DEF)
}
