# -----------------------------------------------------------------------------
# route.tcl
# Partition global and detailed routing, fill and extraction
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/buffer_chains.tcl
set_thread_count 4

read_db  $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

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

# Every switching port gets a buffer of its own. Scan chains also hang shift
# inputs on the output registers' nets, and without the buffer those gates
# share the long wire to the pin, which breaks the antenna ratio.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# ---- Diodes -----------------------------------------------------------------

# The partition's abstract carries no antenna area, so neither this check nor
# the top's sees the top's wire and the gates here together, and the SRAM's
# abstract gives only part of its own wire. A count of the kit's rule on the
# merged top GDS, with each diode counted only at the layers that join it,
# reads every such gate, and the diodes here are placed so that the router
# joins them low:
# - each input pin gets a diode on the free site nearest to it, in the
#   mouth's pin-edge rows, where a short wire at the pin's own level can join
#   it and guard every gate behind the pin;
# - each gate that an input drives gets a diode on the site beside its input;
# - each SRAM input that logic drives gets a diode on the site nearest the
#   pin, since the macro's own wire takes part of the ratio.
# The landed cells are FIRM while the legalizer moves the cells that they
# cover (landing_sites.tcl).
source $::env(FLOW_DIR)/landing_sites.tcl
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# The pin-edge rows in the mouths are now opened for the diodes
# (floorplan.tcl)
set opened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] == [$box xMin] && [$area yMin] == [$box yMin] &&
        [$area xMax] == [$box xMax] && [$area yMax] == [$box yMax]} {
      odb::dbBlockage_destroy $blockage
      incr opened
    }
  }
}
puts "Pin-edge rows opened: $opened"

# The half-density blockages along the SRAM pin edges have spread the global
# placement and go before the diodes land there
set spread [landing::remove_density_blockages]
puts "Half-density blockages removed: $spread"
landing::start

set port_sinks {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    lappend port_sinks $iterm
    landing::keep [$iterm getInst]
  }
}

set pin_diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set box  [$bterm getBBox]
  set inst [odb::dbInst_create $block $diode pin_diode_[incr pin_diodes]]
  [$inst findITerm A] connect [$bterm getNet]
  landing::place $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 40.0
}

set port_diodes 0
foreach iterm $port_sinks {
  set inst [odb::dbInst_create $block $diode port_diode_[incr port_diodes]]
  [$inst findITerm A] connect [$iterm getNet]
  landing::place $inst {*}[landing::pin_point $iterm] 20.0
}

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
    set inst [odb::dbInst_create $block $diode sram_diode_[incr sram_diodes]]
    [$inst findITerm A] connect $net
    landing::place $inst {*}[landing::pin_point $iterm] 40.0
  }
}

global_connect
detailed_placement
landing::release
check_placement -verbose
puts "Diodes: $pin_diodes at input pins, $port_diodes beside the gates that inputs drive, $sram_diodes at SRAM inputs"

# ---- Global route -----------------------------------------------------------

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 is kept loose because its congestion slows detailed routing most
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners global_route

# ---- Repair at global route -------------------------------------------------

# Global-route parasitics make the long paths here about 0.8 ns slower than
# extraction does, and sign-off's maximum RC about 0.4 ns slower, so paths
# repaired to zero at this stage keep a margin at sign-off
global_route -start_incremental
# The diodes at the SRAM inputs add their load to nets that a small gate may
# drive over a long wire, and sign-off's slow corner reads the wire 12% above
# these estimates, so slew and load are repaired with a margin first
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp
remove_buffer_chains
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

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

# Each gate pin over 80% of the limit in a count that takes each diffusion
# only at the levels that join it gets a diode beside it (diode_passes.tcl)
source $::env(FLOW_DIR)/diode_passes.tcl
set left [joined_passes route 0.8 $fill_cells]
puts "Gate pins over 80% of the rule in the joined count after the passes: [llength $left]"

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
