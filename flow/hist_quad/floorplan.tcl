# -----------------------------------------------------------------------------
# floorplan.tcl
# Partition outline, bank macros, rows and pin mouths
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/check_macros.tcl

# ---- Netlist ----------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(LEVEL_DIR)/1_2_yosys.v
link_design hist_quad
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Synthesis buffers are rebuilt by repair after placement
remove_buffers

# ---- Outline ----------------------------------------------------------------

set db         [ord::get_db]
set block      [ord::get_db_block]
set sram       [$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set site       [[$db findMaster sg13g2_inv_1] getSite]
set flop       [$db findMaster sg13g2_dfrbpq_1]
set scan_flop  [$db findMaster sg13g2_sdfrbpq_1]

set macro_width   [ord::dbu_to_microns [$sram getWidth]]
set macro_height  [ord::dbu_to_microns [$sram getHeight]]
set site_width    [ord::dbu_to_microns [$site getWidth]]
set row_height    [ord::dbu_to_microns [$site getHeight]]

set banks {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram} {
    lappend banks [$inst getName]
  }
}
set banks [lsort $banks]

set cell_area  0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match sg13g2_dfr* [$master getName]]} {
    incr flops
  }
}

# Scan swaps each flop for its scan twin, and the clock tree and repair add
# about 20% after that. Utilization counts cells and macros over the core.
set scan_area    [expr {$flops * [ord::dbu_to_microns [$scan_flop getWidth]] * [ord::dbu_to_microns [$scan_flop getHeight]] \
                        - $flops * [ord::dbu_to_microns [$flop getWidth]] * [ord::dbu_to_microns [$flop getHeight]]}]
set placed_area  [expr {1.20 * ($cell_area + $scan_area)}]
set macro_area   [expr {[llength $banks] * $macro_width * $macro_height}]

# Two banks side by side with the mouth between them set the core width.
# The height is the 312 rows derived at RTL freeze: the top's floorplan and
# the integration notes take the outline from it. A netlist that plans more
# than 53% over that core stops here.
set mouth        110.0
set width        [expr {ceil((2 * $macro_width + $mouth) / $site_width) * $site_width}]
set rows         312
set height       [expr {$rows * $row_height}]
set planned_util [expr {($macro_area + $placed_area) / ($width * $height)}]
if {$planned_util > 0.53} {
  error [format "Planned utilization %.1f%% over the %d-row core" [expr {100 * $planned_util}] $rows]
}
set margin_x     [expr {8 * $site_width}]
set margin_y     $row_height
set core_x0      $margin_x
set core_y0      $margin_y
set core_x1      [expr {$margin_x + $width}]
set core_y1      [expr {$margin_y + $height}]
set die_x1       [expr {$core_x1 + $margin_x}]
set die_y1       [expr {$core_y1 + $margin_y}]

puts [format "Core: %.2f x %.2f um, cells %.0f um2 (%d flops), planned %.0f um2, %.2f%% utilization" \
  $width $height $cell_area $flops $placed_area [expr {100 * $planned_util}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      [$site getName]

# ---- Tracks -----------------------------------------------------------------

# Metal1 to Metal5 follow the cells' grid: 0.48 um sites, 0.42 um pin rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ---- Bank macros ------------------------------------------------------------

# Pins of this SRAM are all on its bottom edge. The south pair is mirrored
# so that both rows face the band between them.
set grid       [ord::dbu_to_microns [[ord::get_db_tech] getManufacturingGrid]]
set east_x     [expr {round(($core_x1 - $macro_width) / $grid) * $grid}]
set north_y    [expr {round(($core_y1 - $macro_height) / $grid) * $grid}]

set corners [list \
  [list $core_x0 $core_y0 MX] \
  [list $east_x  $core_y0 MX] \
  [list $core_x0 $north_y R0] \
  [list $east_x  $north_y R0]]

foreach name $banks corner $corners {
  lassign $corner x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

check_macros

# ---- Rows and keep-outs -----------------------------------------------------

# The pin edge keeps a channel for the macros' pin escapes
set pin_halo   6.0
cut_rows -halo_width_x $pin_halo -halo_width_y $pin_halo

# Rows left in the mouths are removed, so the mouths carry only wires, but
# for the three rows at each mouth's pin edge. Those hold only the diodes
# beside the input pins, which the routing stage places there
# (route.tcl); a hard blockage keeps every other cell out of them.
set band_bottom [expr {$core_y0 + $macro_height + $pin_halo}]
set band_top    [expr {$core_y1 - $macro_height - $pin_halo}]
set pin_rows    3
set row_height  [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set pin_row_y0  [expr {$core_y0 + $pin_rows * $row_height}]
set pin_row_y1  [expr {$core_y1 - $pin_rows * $row_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0  [ord::dbu_to_microns [$box yMin]]
  set y1  [ord::dbu_to_microns [$box yMax]]
  if {$y0 >= $band_bottom && $y1 <= $band_top} {
    continue
  }
  if {($y1 <= $pin_row_y0 + 0.001 || $y0 >= $pin_row_y1 - 0.001) &&
      [ord::dbu_to_microns [$box xMin]] > $core_x0 + 1.0 && [ord::dbu_to_microns [$box xMax]] < $core_x1 - 1.0} {
    continue
  }
  odb::dbRow_destroy $row
}
set pin_row_blockages {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [$box yMin]] < $band_bottom || [ord::dbu_to_microns [$box yMax]] > $band_top} {
    lappend pin_row_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts [format "Pin-edge row at %.2f um, %.2f to %.2f um" [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
if {[llength $pin_row_blockages] != 4 * $pin_rows && [llength $pin_row_blockages] != 2 * $pin_rows} {
  error "pin-edge rows: [llength $pin_row_blockages], not $pin_rows at each mouth's pin edge"
}

# Half density along each pin edge leaves room for about 200 pin nets a macro
set pin_strip  20.0
create_blockage -region [list $core_x0 $band_bottom $core_x1 [expr {$band_bottom + $pin_strip}]] -max_density 50
create_blockage -region [list $core_x0 [expr {$band_top - $pin_strip}] $core_x1 $band_top]       -max_density 50

# ---- Pins -------------------------------------------------------------------

set mouth_west [expr {$core_x0 + $macro_width + $pin_halo}]
set mouth_east [expr {$core_x1 - $macro_width - $pin_halo}]

set south_pins [get_ports {evt_valid evt_data* evt_ready}]
set north_pins {}
foreach port [get_ports *] {
  if {[lsearch -exact $south_pins $port] < 0} {
    lappend north_pins $port
  }
}

set_io_pin_constraint -pin_names $south_pins -region bottom:$mouth_west-$mouth_east
set_io_pin_constraint -pin_names $north_pins -region top:$mouth_west-$mouth_east

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4}

# ---- Tie cells --------------------------------------------------------------

# Every flop of the kit has a reset pin, so each one without a reset holds
# it high through a tie cell of its own, as do the macros' self-test inputs
repair_tie_fanout [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

write_db $::env(LEVEL_DIR)/2_floorplan.odb
