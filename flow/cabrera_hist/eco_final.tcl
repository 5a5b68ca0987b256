# -----------------------------------------------------------------------------
# eco_final.tcl
# Last setup and slew repair against sign-off's extraction
# -----------------------------------------------------------------------------

# The antenna stage routes after the last repair round. In r28 its routes left
# one filter path at -0.032 ns (u_filter/cycle[1] into u_window_ip/sum[24])
# and one slew at 2.706 ns against 2.507 (wire17306/A) at sign-off. This
# stage repairs setup, slew and load on sign-off's own extraction of the
# antenna stage's result, without a clock trim, and routes the changed nets.

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/eco_fixes.tcl
source /opt/signoff/sdc.tcl

read_db  $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
unset_case_analysis [get_ports scan_en]

set block   [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

# Sign-off writes its extraction with unescaped names and '|' as divider, as
# read in the repair rounds (eco.tcl)
set escaped {}
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regsub -all {\\/} $name / plain]} {
    $object rename $plain
    lappend escaped $object $name
  }
}
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(IN_SPEF_SLOW)] 1]
read_spef -corner slow $::env(IN_SPEF_SLOW)
read_spef -corner fast $::env(IN_SPEF_FAST)
sta::set_path_divider /
set_propagated_clock [all_clocks]

proc report_corners {stage} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "%s: setup WNS %.3f TNS %.3f (slow), hold WNS %.3f (slow) %.3f (fast)" $stage \
    [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
    [expr {[sta::worst_slack_scene $slow min] * 1e9}] \
    [expr {[sta::worst_slack_scene $fast min] * 1e9}]]
  report_checks -path_delay max -scenes slow -format end -group_path_count 20 > $::reports/${stage}_setup.rpt
  report_checks -path_delay min -format end -group_path_count 20 > $::reports/${stage}_hold.rpt
}
report_corners eco_final_before

# ---- Repair -----------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
global_route -start_incremental

# repair_design sizes by its own wire estimate, which it has none of on a
# routed database (EST-0027), so it left r28's slew miss alone. Each pin
# over its slew or load limit on sign-off's extraction is repaired here: a
# load pin far from its driver gets a repeater half way, any other the next
# drive strength of its driver. In r28, wire17306/A read 2.706 ns at the end
# of 1.67 mm of wire from an sg13g2_buf_8.
report_check_types -max_slew -max_capacitance -violators > $reports/eco_final_electrical.rpt
set file [open $reports/eco_final_electrical.rpt]
set lines [split [read $file] \n]
close $file

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst  [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "electrical miss: no instance $name"
  }
  return $inst
}

proc upsize {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_)(\d+)$} $master -> family size]} {
    return 0
  }
  foreach candidate {2 4 8 16} {
    set larger [[ord::get_db] findMaster $family$candidate]
    if {$candidate > $size && $larger ne "NULL" && [$inst swapMaster $larger]} {
      $inst setPlacementStatus PLACED
      puts "Driver [$inst getName]: $master to $family$candidate"
      return 1
    }
  }
  return 0
}

set repeaters    0
set port_buffers {}
foreach line $lines {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set slash [string last / $name]
  set inst  [find_inst [string range $name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]

  # A diode's slew is that of the gate beside it, which is repaired with its
  # diodes. Buffered on its own, edge_diode_101 kept 2.791 ns (r32).
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    continue
  }
  if {[$iterm isOutputSignal]} {
    if {![upsize $inst]} {
      puts "Driver $name has no larger size, left to sign-off"
    }
    continue
  }
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  # A port that drives a far cell through the corridor gets a buffer at its
  # pin for all of its loads: in r32, 21 bypass ports drove sg13g2_buf_8
  # repeaters up to 1.5 mm away directly, at up to 3.13 ns of slew.
  if {$driver eq ""} {
    set net [$iterm getNet]
    set ports [$net getBTerms]
    if {![llength $ports]} {
      puts "Load pin $name has no driver, left to sign-off"
    } elseif {![dict exists $port_buffers [$net getName]]} {
      lassign [[lindex $ports 0] getFirstPinLocation] found px py
      set loads {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
        }
      }
      set buffer eco_final_port_[expr {[dict size $port_buffers] + 1}]_
      insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 \
        -location [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]] -buffer_name $buffer -net_name $buffer
      dict set port_buffers [$net getName] $buffer
      puts "Port [[lindex $ports 0] getName]: buffer $buffer at its pin for [llength $loads] loads"
    }
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  lassign [$iterm getAvgXY] found lx ly
  if {abs($dx - $lx) + abs($dy - $ly) > [ord::microns_to_dbu 500.0]} {
    set x [ord::dbu_to_microns [expr {($dx + $lx) / 2}]]
    set y [ord::dbu_to_microns [expr {($dy + $ly) / 2}]]
    set loads [list [get_pins $name]]
    foreach other [[$iterm getNet] getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] getName] ne "sg13g2_antennanp"} {
        continue
      }
      lassign [$other getAvgXY] found ox oy
      if {abs($ox - $lx) + abs($oy - $ly) <= [ord::microns_to_dbu 20.0]} {
        lappend loads [get_pins [$cell getName]/A]
      }
    }
    set repeater eco_final_repeater_[incr repeaters]_
    insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name $repeater -net_name $repeater
    puts [format "Load pin %s: repeater at %.0f %.0f um" $name $x $y]
  } elseif {![upsize [$driver getInst]]} {
    puts "Load pin $name: driver has no larger size, left to sign-off"
  }
}

# Nets whose saved global-route guides do not join all their pins, either
# missing a pin or falling apart in pieces. Setup repair builds its buffer
# trees from the guides and stops on such a net (RSZ-0074 on u_filter/_09421_
# in r41's last stage), so these nets are left as routed.
proc unguided_nets {} {
  set block  [ord::get_db_block]
  set margin [ord::microns_to_dbu 1.0]
  set found  {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set guides [$net getGuides]
    if {![llength $guides]} {
      continue
    }
    set boxes {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    # Pieces of touching boxes, grown from the first
    set count [llength $boxes]
    set piece [lrepeat $count -1]
    set pieces 0
    for {set start 0} {$start < $count} {incr start} {
      if {[lindex $piece $start] >= 0} {
        continue
      }
      lset piece $start $pieces
      set queue [list $start]
      while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lassign [lindex $boxes $current] ax0 ay0 ax1 ay1
        for {set other 0} {$other < $count} {incr other} {
          if {[lindex $piece $other] >= 0} {
            continue
          }
          lassign [lindex $boxes $other] bx0 by0 bx1 by1
          if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
            lset piece $other $pieces
            lappend queue $other
          }
        }
      }
      incr pieces
    }
    set reached {}
    set missed 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      set hit -1
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $boxes $index] x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set hit [lindex $piece $index]
          break
        }
      }
      if {$hit < 0} {
        set missed 1
        break
      }
      lappend reached $hit
    }
    if {$missed || [llength [lsort -unique $reached]] > 1} {
      lappend found $net
    }
  }
  return $found
}

# Setup with a margin for this stage's reroute, and hold where it misses.
# Pin swaps are left out: in r28's trial the swapped pins' reroute turned
# -0.032 ns into -0.065 ns.
set_dont_use [get_lib_cells */sg13g2_buf_1]
set unguided {}
foreach net [unguided_nets] {
  lappend unguided [get_nets [$net getName]]
}
puts "Nets whose guides miss a pin, left as routed: [llength $unguided]"
if {[llength $unguided]} {
  set_dont_touch $unguided
}
# The guides' check does not catch every such net, and a repair that stops
# on one (RSZ-0074) runs again with sizing alone. Keeping the net and its
# driver untouched did not keep the repair from building that tree (r41).
proc repair_around_guides {args} {
  if {![catch {repair_timing {*}$args}]} {
    return
  }
  puts "Repair stopped on a net's guides: it runs again with sizing alone"
  if {![catch {repair_timing {*}$args -sequence "unbuffer,sizeup"}]} {
    return
  }
  puts "Repair with sizing alone stopped on a net's guides as well: left to sign-off"
}
repair_around_guides -setup -skip_last_gasp -skip_pin_swap -setup_margin 0.1

# The port buffers above sharpen the bypass inputs' long wires, and flat
# timing, which measures their budget from the mean of all levels' registers,
# then read -0.046 ns of hold at five of them (r32). They get delay cells
# beside their registers against the lower budget, as in the rounds.
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -min -0.080 [get_ports byp_in*]
delay_at_registers [get_ports byp_in*] 0.05
set_input_delay {*}$core -min 0.000 [get_ports byp_in*]
repair_around_guides -hold -hold_margin 0.0
if {[llength $unguided]} {
  unset_dont_touch $unguided
}

# The diodes that move are legalized and routed again with the new cells
foreach inst [follow_edge_diodes] {
  dict unset before [$inst getName]
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
proc reroute {insts} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
reroute $changed
puts "Cells added or resized: [llength $changed]"

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_final_congestion.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/eco_final_drc.rpt -save_guide_updates -verbose 1
reroute_detours 300.0 $reports/eco_final_detour_drc.rpt escaped

# ---- Antenna ----------------------------------------------------------------

# A rerouted net that breaks the rule gets a diode beside each marked gate,
# twice at most, as in the antenna stage
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set passes 0
set serial 0
set after  [check_antennas -verbose -report_file $reports/eco_final_antennas.rpt]
set pins   [antenna_marked_pins $reports/eco_final_antennas.rpt 0.9]
if {$after > 0 && ![llength $pins]} {
  error "check_antennas found $after nets, but no marked pin was read from its report"
}
while {[llength $pins] && $passes < 2} {
  remove_fillers
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set added {}
  foreach name [lsort -unique $pins] {
    set slash [string last / $name]
    set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set cell  [odb::dbInst_create $block $diode eco_final_diode_[incr serial]]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
    } else {
      lassign [$inst getLocation] x y
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect [$iterm getNet]
    lappend added $cell
  }
  incr passes
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  reroute $added
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_final_congestion.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/eco_final_drc.rpt -save_guide_updates -verbose 1
  set after [check_antennas -verbose -report_file $reports/eco_final_antennas.rpt]
  set pins  [antenna_marked_pins $reports/eco_final_antennas.rpt 0.9]
  puts "Antenna pass $passes: diodes [llength $added], antenna nets after it: $after, gates over 90% or the rule: [llength $pins]"
}

remove_detour_leftovers
foreach {object name} $escaped {
  $object rename $name
}
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)

# ---- Extraction -------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(LEVEL_DIR)/eco_final.spef
read_spef  $::env(LEVEL_DIR)/eco_final.spef
report_corners eco_final
report_check_types -max_slew -max_capacitance -violators
