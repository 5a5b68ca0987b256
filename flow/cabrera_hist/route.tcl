# -----------------------------------------------------------------------------
# route.tcl
# Top global and detailed routing, fill and extraction
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/buffer_chains.tcl

read_db  $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Hold repair sees the shift paths as well, as at the clock tree
unset_case_analysis [get_ports scan_en]

set block   [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

# A net named like an instance loses its inner nodes when the SPEF is read
# back (name:node reads as an instance pin), so such nets are renamed
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# Setup at the slow corner and hold at the fast one, in ns
proc report_corners {stage} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "%s: setup WNS %.3f TNS %.3f (slow), hold WNS %.3f TNS %.3f (fast)" $stage \
    [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
    [expr {[sta::worst_slack_scene $fast min] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e9}]]
  report_checks -path_delay max -scenes slow -format end -group_path_count 20 > $::reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -format end -group_path_count 20 > $::reports/${stage}_hold.rpt
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} >> $::reports/${stage}_setup.rpt
}

# ---- Port buffers -----------------------------------------------------------

# Every switching port gets a buffer of its own. The event ports' buffers
# land in the strip of rows under the partitions.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# ---- Diodes -----------------------------------------------------------------

# Neither the chip's abstract of this block nor the partition's abstract
# here carries antenna area, so a gate behind either edge can see a long
# wire that the check never counts. Each gate that an input port or a
# partition output drives gets a diode on the site beside its input, and
# each partition input pin gets one on the free site nearest to it, as a
# second guard to the partition's own diode at that pin. A diode guards a
# gate only at the metal levels that join it, so it stands where the router
# joins it on the gate's own low wire (landing_sites.tcl).
source $::env(FLOW_DIR)/landing_sites.tcl
set diode   [[ord::get_db] findMaster sg13g2_antennanp]
set sources {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [[$bterm getNet] getSigType] ne "CLOCK"} {
    lappend sources [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hist_quad"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend sources [$iterm getNet]
    }
  }
}
set sinks {}
foreach net $sources {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
}

# The half-density blockages along the line buffers' pin edges have spread
# the global placement and go before the diodes land there
puts "Half-density blockages removed: [landing::remove_density_blockages]"
landing::start
foreach iterm $sinks {
  landing::keep [$iterm getInst]
}
set diodes 0
foreach iterm $sinks {
  set inst [odb::dbInst_create $block $diode edge_diode_[incr diodes]]
  [$inst findITerm A] connect [$iterm getNet]
  landing::place $inst {*}[landing::pin_point $iterm] 20.0
}
puts "Edge diodes: $diodes"

set pin_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hist_quad"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set cell [odb::dbInst_create $block $diode pin_diode_[incr pin_diodes]]
    [$cell findITerm A] connect $net
    landing::place $cell {*}[landing::pin_point $iterm] 20.0
  }
}

# Each line-buffer input that logic drives gets a diode on the free site
# nearest the pin: the macro's own wire from the pin to its gates takes part
# of the ratio, which its abstract gives only in part
set sram_diodes 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set cell [odb::dbInst_create $block $diode sram_diode_[incr sram_diodes]]
    [$cell findITerm A] connect $net
    landing::place $cell {*}[landing::pin_point $iterm] 30.0
  }
}

global_connect
detailed_placement
landing::release
check_placement -verbose
puts "Partition pin diodes: $pin_diodes, line-buffer input diodes: $sram_diodes"

# ---- Global route -----------------------------------------------------------

# The partitions own TopMetal1 and the grid TopMetal2, so signals and clocks
# keep to Metal2 to Metal5 as in the partitions
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 is kept loose because its congestion slows detailed routing most.
# The partitions' 0.65 and 0.50 on Metal2 and Metal3 left the band's middle
# short of horizontal tracks for the buses that meet beside the corridor,
# and 0.30 and 0.15 on Metal3 and Metal5 still left 30 overflows there.
set_global_routing_layer_adjustment Metal2        0.50
set_global_routing_layer_adjustment Metal3        0.25
set_global_routing_layer_adjustment Metal4        0.15
set_global_routing_layer_adjustment Metal5        0.10

# The corridor carries the 96 bypass inputs on its 2 x 83 vertical tracks
# less the two straps' vias, which Metal2 at 0.65 would not leave
set corridor_x0 [ord::dbu_to_microns [[[$block findInst u_quad1] getBBox] xMax]]
set corridor_x1 [ord::dbu_to_microns [[[$block findInst u_quad2] getBBox] xMin]]
set corridor_y1 [ord::dbu_to_microns [[[$block findInst u_quad1] getBBox] yMax]]
set_global_routing_region_adjustment [list $corridor_x0 0 $corridor_x1 $corridor_y1] \
  -layer Metal2 -adjustment 0.15

# This first route only gives the repair below its parasitics, so a few
# overflows may stand here; the route after the repair must end with none
global_route -congestion_report_file $reports/route_congestion.rpt -verbose -allow_congestion

estimate_parasitics -global_routing
report_corners global_route

# ---- Repair at global route -------------------------------------------------

# The band converges only after 30 or more rounds of rip-up, which the
# incremental route does not run, so the repaired design is routed afresh
repair_design
repair_timing -setup -skip_last_gasp
remove_buffer_chains

# Hold is judged on placement parasitics here. On global-route parasitics each
# hold buffer reran the router in the crowded band, and 181 endpoints had not
# finished after 30 minutes (r15). The repair rounds judge hold again on
# sign-off's extraction.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -congestion_report_file $reports/route_congestion_repair.rpt -verbose

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

write_db $::env(GRT_DB)

estimate_parasitics -global_routing
report_corners global_route_repair

# ---- Detailed route ---------------------------------------------------------

# Fill goes in ahead of the router, which then sees the finished rows. Decap
# cells are left out because they break Metal1 spacing in this kit.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

set route_arguments [list -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1]
detailed_route {*}$route_arguments

# Detailed routes run longer than the global ones and can break the ratio
# again, and each reroute can push another net past it. The fill makes room
# for the new diodes and goes back before each round.
set rounds 0
while {[check_antennas] > 0 && [incr rounds] <= 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 30
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route {*}$route_arguments
}

check_antennas -report_file $reports/route_antennas.rpt

# Extraction drops the router's patches, so both views are written first
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)

# ---- Extraction -------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef  $::env(OUT_SPEF)

report_corners detailed_route
