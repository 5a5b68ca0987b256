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

# ---- Port diodes ------------------------------------------------------------

# The partition's abstract carries no antenna area, so the top's check sees
# no gate behind an input pin. Each gate that an input port drives gets a
# diode beside it instead.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set sink [$iterm getInst]
    set inst [odb::dbInst_create $block $diode port_diode_[incr diodes]]
    lassign [$sink getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$bterm getNet]
  }
}

puts "Port diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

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
