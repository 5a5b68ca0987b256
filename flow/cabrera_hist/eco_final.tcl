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
source $::env(FLOW_DIR)/diode_passes.tcl
source /opt/signoff/sdc.tcl

read_db  $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
unset_case_analysis [get_ports scan_en]

set block   [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports
set tag     $::env(ECO_TAG)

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
report_corners ${tag}_before

# ---- Repair -----------------------------------------------------------------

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

# The stage runs twice, as two passes (Makefile): the first on sign-off's
# extraction of the antenna stage's result, the second on sign-off's
# extraction of the first pass's result. In r42 the first pass took the worst
# path from -0.208 to +0.030 ns on the router's estimate, and the extraction
# of its routes read -0.058 ns at other endpoints
# (u_filter/u_window_b/history[0][16], behind a 53 fF wire from an
# sg13g2_xor2_1). ECO_TAG names the pass's reports and cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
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

# The router takes its routes of routed nets from the saved guides, which the
# detailed router's guide updates leave on one layer each, so no net has a
# via between its layers. Setup repair builds its buffer trees from those
# routes: in r41 it stopped on a load cut off from its driver (RSZ-0074 on
# u_filter/_09421_) and, in every round before, found no tree for the drivers
# of the failing paths (RSZ-0075), so it never buffered them. The routes are
# read again with via stacks, and bridges where a pin's gcell lies outside
# the guides (route_segments.py, counts in reports/${tag}_segments.rpt).
set segments [file join $::env(LEVEL_DIR) ${tag}_segments]
file mkdir $segments
# grt::have_routes loads the routes from the guides
if {![grt::have_routes]} {
  error "the router read no routes from the saved guides"
}
grt::write_segments $segments/from_guides.txt
# Loading the guides moved pins to gcells that the guides cover. An empty
# read puts them back where grt::read_segments judges them.
close [open $segments/none.txt w]
grt::read_segments $segments/none.txt
grt::write_pin_locations $segments/pins.txt
puts [exec python3 $::env(FLOW_DIR)/route_segments.py $segments/from_guides.txt $segments/pins.txt \
        $segments/joined.txt $reports/${tag}_segments.rpt]
grt::read_segments $segments/joined.txt
file delete -force $segments

# repair_design sizes by its own wire estimate, which it has none of on a
# routed database (EST-0027), so it left r28's slew miss alone. Each pin
# over its slew or load limit on sign-off's extraction is repaired here: a
# load pin far from its driver gets a repeater half way, any other the next
# drive strength of its driver. In r28, wire17306/A read 2.706 ns at the end
# of 1.67 mm of wire from an sg13g2_buf_8.
report_check_types -max_slew -max_capacitance -violators > $reports/${tag}_electrical.rpt
set file [open $reports/${tag}_electrical.rpt]
set lines [split [read $file] \n]
close $file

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
      set buffer ${tag}_port_[expr {[dict size $port_buffers] + 1}]_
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
    set repeater ${tag}_repeater_[incr repeaters]_
    insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name $repeater -net_name $repeater
    puts [format "Load pin %s: repeater at %.0f %.0f um" $name $x $y]
  } elseif {![upsize [$driver getInst]]} {
    puts "Load pin $name: driver has no larger size, left to sign-off"
  }
}

# A gate of a single drive strength that drives a long wire on a path under
# the setup margin gets a buffer beside it for all its loads. Setup repair
# sized and buffered elsewhere and left them: after r42's two passes without
# this step each path still under 0.1 ns held one, u_filter/_14823_ (sg13g2_o21ai_1, 73 fF, 1.11 ns
# of slew) before u_filter/narrow_x[9], _15605_ (sg13g2_xor2_1, 0.70 ns) and
# _15897_ (sg13g2_xnor2_1, 1.32 ns) before the window histories.
proc buffer_weak_drivers {tag margin slew_bound} {
  set serial 0
  # The drivers are read first: the paths do not outlive an edit
  set found {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > $slew_bound} {
        dict set found [get_full_name $pin] [get_property $pin slew_max]
      }
    }
  }
  dict for {name slew} $found {
    set slash  [string last / $name]
    set inst   [find_inst [string range $name 0 [expr {$slash - 1}]]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] ||
        ![regexp {^(.*_)(\d+)$} $master -> family size]} {
      continue
    }
    # A gate with a larger size is left to the repair's sizing
    set larger 0
    foreach candidate {2 4 8 16} {
      if {$candidate > $size && [[ord::get_db] findMaster $family$candidate] ne "NULL"} {
        set larger 1
      }
    }
    if {$larger} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
      }
    }
    if {![llength $loads] || [llength [[$iterm getNet] getBTerms]]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set buffer ${tag}_drive_[incr serial]_
    insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_4 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer -net_name $buffer
    puts [format "Weak driver %s (%s, %.3f ns): buffer %s for %d loads" $name $master $slew \
            $buffer [llength $loads]]
  }
  puts "Weak drivers buffered: $serial"
}
# Setup with a margin for this stage's reroute, and hold where it misses.
# Pin swaps are left out: in r28's trial the swapped pins' reroute turned
# -0.032 ns into -0.065 ns.
set_dont_use [get_lib_cells */sg13g2_buf_1]
repair_timing -setup -skip_last_gasp -skip_pin_swap -setup_margin 0.1

# After the setup repair: once a buffer is inserted, the repair found no tree
# in the router's routes for any driver (RSZ-0075) in r42's trial
buffer_weak_drivers $tag 0.1 0.5

# The port buffers above sharpen the bypass inputs' long wires, and flat
# timing, which measures their budget from the mean of all levels' registers,
# then read -0.046 ns of hold at five of them (r32). They get delay cells
# beside their registers against the lower budget, as in the rounds.
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -min -0.080 [get_ports byp_in*]
delay_at_registers [get_ports byp_in*] 0.05
set_input_delay {*}$core -min 0.000 [get_ports byp_in*]
repair_timing -hold -hold_margin 0.0

# The diodes that move are legalized and routed again with the new cells
foreach inst [follow_edge_diodes] {
  dict unset before [$inst getName]
}

# Cells whose NWell reaches further past their outline than the 0.24 um of
# most cells (the kit's cell GDS: sg13g2_slgcp_1 0.30 um on both sides,
# sg13g2_dlhq_1 0.25 and 0.30, sg13g2_o21ai_1 0.29 on its right,
# sg13g2_nor2b_1 and _2 0.27 on their left) break NW.b1 (1.8 um of PWell
# between NWells of different nets) at a row's end beside an SRAM, 2.08 um
# from the macro's edge: r42's first whole run failed DRC on one,
# u_filter/g_phase[2].u_gate/u_cell beside LB0. Each such cell within reach of
# a macro's facing edge is legalized again, and routed, with a placement
# blockage over that edge's strip, its full height and 2.6 um wide, while the
# other cells stay locked. A blockage over the cell's own row alone sent it to
# the end of another row beside the same SRAM in a trial.
proc well_blockages {reach} {
  set block  [ord::get_db_block]
  set facing_right {sg13g2_slgcp_1 sg13g2_dlhq_1 sg13g2_o21ai_1}
  set facing_left  {sg13g2_slgcp_1 sg13g2_dlhq_1 sg13g2_nor2b_1 sg13g2_nor2b_2}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set reach     [ord::microns_to_dbu $reach]
  set moved     {}
  set blockages {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} {
        continue
      }
      if {[lsearch -exact $facing_right $master] >= 0 && [$box xMax] <= [$macro xMin] &&
          [$macro xMin] - [$box xMax] < $reach} {
        lappend blockages [odb::dbBlockage_create $block [expr {[$macro xMin] - $reach}] [$macro yMin] \
                             [$macro xMin] [$macro yMax]]
        lappend moved $inst
      } elseif {[lsearch -exact $facing_left $master] >= 0 && [$box xMin] >= [$macro xMax] &&
                [$box xMin] - [$macro xMax] < $reach} {
        lappend blockages [odb::dbBlockage_create $block [$macro xMax] [$macro yMin] \
                             [expr {[$macro xMax] + $reach}] [$macro yMax]]
        lappend moved $inst
      }
    }
  }
  foreach inst $moved {
    puts "Cell [$inst getName] ([[$inst getMaster] getName]) moves from a macro's edge"
  }
  return [list $moved $blockages]
}
lassign [well_blockages 2.6] well_cells well_blockages
foreach inst $well_cells {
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
landing::release
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach blockage $well_blockages {
  odb::dbBlockage_destroy $blockage
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
reroute $changed
puts "Cells added or resized: [llength $changed]"

global_route -end_incremental -allow_congestion -congestion_report_file $reports/${tag}_congestion.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/${tag}_drc.rpt -save_guide_updates -verbose 1
reroute_detours 300.0 $reports/${tag}_detour_drc.rpt escaped

# ---- Antenna ----------------------------------------------------------------

# A rerouted net that breaks the rule gets a diode beside each marked gate,
# twice at most, as in the antenna stage
set passes 0
set after  [check_antennas -verbose -report_file $reports/${tag}_antennas.rpt]
set pins   [antenna_marked_pins $reports/${tag}_antennas.rpt 0.9]
if {$after > 0 && ![llength $pins]} {
  error "check_antennas found $after nets, but no marked pin was read from its report"
}
while {[llength $pins] && $passes < 2} {
  incr passes
  set count [diode_pass $pins $tag $fill_cells]
  set after [check_antennas -verbose -report_file $reports/${tag}_antennas.rpt]
  set pins  [antenna_marked_pins $reports/${tag}_antennas.rpt 0.9]
  puts "Antenna pass $passes: diodes $count, antenna nets after it: $after, gates over 90% or the rule: [llength $pins]"
}

# ---- Joined ratios ----------------------------------------------------------

# Each gate pin over 80% of the limit in the joined count gets a diode beside
# it (diode_passes.tcl)
set left [joined_passes $tag 0.8 $fill_cells]
puts "Gate pins over 80% of the rule in the joined count after the passes: [llength $left]"
set after [check_antennas -verbose -report_file $reports/${tag}_antennas_final.rpt]
puts "Antenna nets after the joined passes: $after"

remove_detour_leftovers
foreach {object name} $escaped {
  $object rename $name
}
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)

# ---- Extraction -------------------------------------------------------------

# The flow's own extraction, for this stage's report only. On the first
# pass's result it read -0.058 ns of setup, as sign-off's did. A trial that
# ran both passes in one session, the second on this extraction read back,
# reported +0.310 ns where sign-off then read -0.022 ns; the cause was not
# found, so each pass judges by sign-off's extraction alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(LEVEL_DIR)/${tag}.spef
read_spef  $::env(LEVEL_DIR)/${tag}.spef
report_corners ${tag}
report_check_types -max_slew -max_capacitance -violators
