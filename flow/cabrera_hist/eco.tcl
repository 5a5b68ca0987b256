# -----------------------------------------------------------------------------
# eco.tcl
# Top clock trim and repair round on the routed database
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/buffer_chains.tcl
source $::env(FLOW_DIR)/clock_branch.tcl
source $::env(FLOW_DIR)/clock_trim.tcl
source $::env(FLOW_DIR)/eco_fixes.tcl
source /opt/signoff/sdc.tcl

read_db  $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Hold repair sees the shift paths as well, as at the clock tree
unset_case_analysis [get_ports scan_en]

set block   [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

# Sign-off's own extraction of the routed top at each corner: the flow's
# single extraction read 0.57 ns less setup miss than sign-off did
# Sign-off extracts after it has unescaped every '\/' in instance and net
# names, and writes '|' as its divider. The names are unescaped in the same
# way while the extraction is read, or the clock gate clones with a slash in
# their names keep no parasitics, and they are escaped again before writing.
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
puts "Names unescaped for the extraction: [expr {[llength $escaped] / 2}]"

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
set round $::env(ECO_ROUND)
report_corners eco${round}_before

# ---- Clock trim -------------------------------------------------------------

set_propagated_clock [all_clocks]

# The top's register groups meet the partitions' mean register arrival, the
# pin arrival plus the view's latency, and the line buffers their planned
# offset from it
set quad_sum   0.0
set quad_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hist_quad"} {
    set quad_sum [expr {$quad_sum + [pin_arrival [$inst getName]/clk_core clk_core slow]}]
    incr quad_count
  }
}
set target [expr {$quad_sum / $quad_count + [view_latency]}]
puts [format "Partition mean register arrival: %7.3f ns" $target]

# Every cell that the round does not add or resize keeps its place, and the
# nets of every removed clock buffer are routed again
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The incremental router routes only the nets that change after it starts,
# so it starts before the trim: trim buffers added ahead of it were left
# without wires (r14)
remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

# The corridor keeps the routing stage's own adjustment. Without it the
# bypass inputs' hold buffers found no Metal2 tracks there, their routes ran
# over u_quad2 and the detailed router stopped on congested guides (r15).
set corridor_x0 [ord::dbu_to_microns [[[$block findInst u_quad1] getBBox] xMax]]
set corridor_x1 [ord::dbu_to_microns [[[$block findInst u_quad2] getBBox] xMin]]
set corridor_y1 [ord::dbu_to_microns [[[$block findInst u_quad1] getBBox] yMax]]
set_global_routing_region_adjustment [list $corridor_x0 0 $corridor_x1 $corridor_y1] \
  -layer Metal2 -adjustment 0.15

global_route -start_incremental

# Far clock sinks over the slew bound go to a nearer leaf of their own tree
# or get a leaf buffer, ahead of the trim so that it measures the new leaves
set regrouped [regroup_far_sinks 150.0 8 0.16]

trim_clock clk_core $target
trim_line_buffers clk_core $target $::env(LINE_BUFFER_PLAN)

# The port budgets count from the mean register arrival, which the trim has
# moved, so the constraints are read again. With the budgets of the untrimmed
# tree, repair put hold buffers on all the bypass inputs (r15).
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

# The routing stage's hold cells behind the input ports were set before the
# trim; the hold repair below puts back those that are still needed
remove_port_hold_cells

# ---- Repair -----------------------------------------------------------------

# The routing stage repaired hold at the fast corner on global-route wires.
# Sign-off also holds the slow and typical corners, where the scan paths
# between the filter's registers missed by up to 0.11 ns, and the SRAM
# outputs' and long nets' loads went over their limits once extracted. The
# round's own reroute lengthens what it touches: without margins sign-off
# read 0.28 ns more setup miss than the round (r12), and with 20% on slew
# and load all slew misses went (r13). repair_design reads sign-off's
# extraction for the nets it finds and no wire on the nets it splits
# (EST-0027): in r29's first round it found 69 slew and 62 load misses,
# resized 17 cells and put 83 buffers on 113 nets. A second call after hold
# repair found 9 and 50 and changed nothing in either round, so it is gone,
# and the last stage (eco_final.tcl) repairs what is left by hand.
# The round's reroute lengthens the nets that its buffers split. A repair
# buffer sg13g2_buf_1 on the clk_core reset net went from its estimate to
# 358.5 fF once routed and extracted, took 1.68 ns at 2.25 ns of slew and cost
# 1.4 ns of setup at sign-off (r25), so the rounds insert no buf_1.
set_dont_use [get_lib_cells */sg13g2_buf_1]

repair_design -slew_margin 20 -cap_margin 20
land_macro_inputs RM_IHPSG13_2P_512x32_c2_bm_bist [expr {0.8 * 0.5952}]
repair_timing -setup -skip_last_gasp -setup_margin $::env(SETUP_MARGIN)
remove_buffer_chains

# The bypass inputs reach only the top's registers, whose clock comes late
# (r19, fast: u_byp/stage1_q[33] captures at 1.927 ns, the budget's
# reference register launches at 1.690 ns). Sign-off measures their budget
# from the top's own mean register arrival, flat timing across the hierarchy
# from the mean of all levels' registers, which sits 0.059 ns earlier at the
# fast corner (r19: 1.720 against 1.779 ns), and there byp_in[33] missed
# hold by 0.021 ns. Against a minimum budget 0.08 ns lower, the difference
# and 0.02 ns for the antenna stage's later reroutes, they get delay cells
# beside their registers; the SDC's budget is put back after. This comes
# ahead of hold repair, which then finds those paths met and puts no cell on
# a bypass port's net in the corridor: one such cell, left with 0.96 pF of
# detoured wire from byp_in[3], read 2.98 ns of slew at sign-off against
# 2.507 (r20 trial).
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -min -0.080 [get_ports byp_in*]
delay_at_registers [get_ports byp_in*] 0.05
set_input_delay {*}$core -min 0.000 [get_ports byp_in*]
repair_timing -hold -hold_margin 0.05

# The port's diode follows the gate that the port now drives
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
landing::release
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins were added or moved are routed again
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
        incr changed
      }
    }
  }
}
foreach net $regrouped {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "ECO nets rerouted: $changed"

# The round moves few nets, and the detailed router settles the little
# overflow that an incremental route without rip-up rounds can leave
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco${round}_congestion.rpt

# ---- Detailed route ---------------------------------------------------------

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $reports/eco${round}_drc.rpt -save_guide_updates -verbose 1
reroute_detours 300.0 $reports/eco${round}_detour_drc.rpt escaped

# The round's antenna misses are reported, not repaired. After the round's
# incremental route, whose guides carry the congestion that it allows, the
# detailed router refused the diode repair's guides (DRT-0352, r15), and
# sign-off's own antenna check judges the layout.
check_antennas -report_file $reports/eco${round}_antennas.rpt

remove_detour_leftovers
foreach {object name} $escaped {
  $object rename $name
}
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)

# ---- Extraction -------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef  $::env(OUT_SPEF)

report_corners eco$round
