# -----------------------------------------------------------------------------
# floorplan.tcl
# Top die, partition row, bypass corridor, line buffers and pins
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
link_design cabrera_hist
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Synthesis buffers are rebuilt by repair after placement
remove_buffers

# ---- Die --------------------------------------------------------------------

set db          [ord::get_db]
set block       [ord::get_db_block]
set quad        [$db findMaster hist_quad]
set sram        [$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set site        [[$db findMaster sg13g2_inv_1] getSite]

set quad_width    [ord::dbu_to_microns [$quad getWidth]]
set quad_height   [ord::dbu_to_microns [$quad getHeight]]
set sram_width    [ord::dbu_to_microns [$sram getWidth]]
set sram_height   [ord::dbu_to_microns [$sram getHeight]]
set site_width    [ord::dbu_to_microns [$site getWidth]]
set row_height    [ord::dbu_to_microns [$site getHeight]]

set quads        {}
set line_buffers {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $quad} {
    lappend quads [$inst getName]
  } elseif {[$inst getMaster] eq $sram} {
    lappend line_buffers [$inst getName]
  }
}
set quads        [lsort $quads]
set line_buffers [lsort $line_buffers]

# Channels stay within the specification's 40 um on the site grid, so that
# every partition's pins land on the top's tracks. The band north of the
# partitions holds the line buffers, the filter and the port logic.
set channel     [expr {floor(40.0 / $site_width) * $site_width}]
set side        $channel
set band        400.0
set margin_x    [expr {16 * $site_width}]
set margin_y    [expr {2 * $row_height}]
set halo        6.0

# The event ports' buffers stand in two rows under the partitions, right
# below the pins they feed. The partitions' keep-out takes the rows above.
set strip_rows  2
set strip       [expr {($strip_rows + ceil($halo / $row_height)) * $row_height}]

set row_width   [expr {[llength $quads] * $quad_width + ([llength $quads] - 1) * $channel}]
set core_x0     $margin_x
set core_y0     $margin_y
set core_x1     [expr {$core_x0 + $side + $row_width + $side}]
set core_y1     [expr {$core_y0 + ceil(($strip + $quad_height + $band) / $row_height) * $row_height}]
set die_x1      [expr {$core_x1 + $margin_x}]
set die_y1      [expr {$core_y1 + $margin_y}]

puts [format "Die: %.2f x %.2f um, channel %.2f um" $die_x1 $die_y1 $channel]

initialize_floorplan \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      [$site getName]

# ---- Tracks -----------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal2

# ---- Partitions -------------------------------------------------------------

# West to east above the buffer strip, so that each evtN port sits right
# under its partition's south mouth
set quad_y [expr {$core_y0 + $strip}]
set x      [expr {$core_x0 + $side}]
foreach name $quads {
  place_macro -macro_name $name -location [list $x $quad_y] -orientation R0 -exact
  set x [expr {$x + $quad_width + $channel}]
}

# The bypass corridor is the channel between the second and third partition
set corridor_x0 [expr {$core_x0 + $side + 2 * $quad_width + $channel}]
set corridor_x1 [expr {$corridor_x0 + $channel}]
set row_top     [expr {$quad_y + $quad_height}]
set strip_top   [expr {$core_y0 + $strip_rows * $row_height}]

# ---- Line buffers -----------------------------------------------------------

# North edge east of the corridor, pins facing south to the filter
set grid    [ord::dbu_to_microns [[ord::get_db_tech] getManufacturingGrid]]
set gap     40.0
set sram_y  [expr {round(($core_y1 - $sram_height) / $grid) * $grid}]
set x       [expr {$corridor_x1 + $gap}]
foreach name $line_buffers {
  place_macro -macro_name $name -location [list $x $sram_y] -orientation R0 -exact
  set x [expr {$x + $sram_width + $gap}]
}

check_macros

# ---- Rows and keep-outs -----------------------------------------------------

cut_rows -halo_width_x 2.0 -halo_width_y $halo

# Beside the partitions only the corridor and the buffer strip keep rows. The
# plain channels and the side strips carry wires only.
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0  [ord::dbu_to_microns [$box xMin]]
  set x1  [ord::dbu_to_microns [$box xMax]]
  set y0  [ord::dbu_to_microns [$box yMin]]
  if {$y0 >= $strip_top && $y0 < $row_top + $halo && ($x0 < $corridor_x0 || $x1 > $corridor_x1)} {
    odb::dbRow_destroy $row
  }
}

# The gap between the two line buffers opens only to the south, and cells
# placed in it overflowed global routing over the macros' edges
set west_buffer [[$block findInst [lindex $line_buffers 0]] getBBox]
set east_buffer [[$block findInst [lindex $line_buffers 1]] getBBox]
create_blockage -region [list \
  [ord::dbu_to_microns [$west_buffer xMax]] [expr {[ord::dbu_to_microns [$west_buffer yMin]] - $halo}] \
  [ord::dbu_to_microns [$east_buffer xMin]] $core_y1]

# Half density along the line buffers' pin edges
set pin_strip 20.0
foreach name $line_buffers {
  set box [[$block findInst $name] getBBox]
  set y0  [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
  create_blockage -max_density 50 -region [list \
    [ord::dbu_to_microns [$box xMin]] [expr {$y0 - $pin_strip}] \
    [ord::dbu_to_microns [$box xMax]] $y0]
}

# ---- Event pins -------------------------------------------------------------

# Each evtN port is placed straight below the partition pin that it feeds
foreach name $quads {
  regexp {(\d+)$} $name -> index
  set inst [$block findInst $name]
  lassign [$inst getOrigin] origin_x origin_y
  foreach mterm [$quad getMTerms] {
    set pin [$mterm getName]
    if {![string match evt_* $pin]} {
      continue
    }
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set x     [ord::dbu_to_microns [expr {$origin_x + ([$shape xMin] + [$shape xMax]) / 2}]]
    set width [ord::dbu_to_microns [$shape getDX]]
    place_pin -pin_name evt${index}_[string range $pin 4 end] -layer $layer \
      -location [list $x 0] -pin_size [list $width 0.72] -force_to_die_boundary
  }
}

# ---- Other pins -------------------------------------------------------------

set north_x0 [expr {$corridor_x0 - $quad_width / 2}]
set band_y0  [expr {$row_top + $halo}]

set_io_pin_constraint -pin_names [get_ports byp_in*] \
  -region bottom:[expr {$corridor_x0 + 1.0}]-[expr {$corridor_x1 - 1.0}]
set_io_pin_constraint -pin_names [get_ports byp_out*] \
  -region top:[expr {$corridor_x0 - 60.0}]-$corridor_x1
set_io_pin_constraint -pin_names [get_ports {clk_core rst_core_n scan_*}] \
  -region top:$north_x0-[expr {$corridor_x0 - 60.0}]
set_io_pin_constraint -pin_names [get_ports {apb_* clk_apb rst_apb_n}] \
  -region left:$band_y0-$core_y1
set_io_pin_constraint -pin_names [get_ports {pix_* clk_pix clk_pix_fwd rst_pix_n}] \
  -region right:$band_y0-$core_y1

# The corridor takes 96 bypass inputs on two layers, so pins may sit on
# neighbouring tracks
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} \
  -min_distance 1 -min_distance_in_tracks

# ---- Tie cells --------------------------------------------------------------

repair_tie_fanout [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

write_db $::env(LEVEL_DIR)/2_floorplan.odb
