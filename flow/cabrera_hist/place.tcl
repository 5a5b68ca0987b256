# -----------------------------------------------------------------------------
# place.tcl
# Top global placement, repair and detailed placement
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/buffer_chains.tcl

read_db  $::env(LEVEL_DIR)/4_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# ---- Global placement -------------------------------------------------------

# The second pass is timing-driven. At the top it ended 0.8 ns better than
# placement for wire length followed by the same repair, with scan flops in.
# At a density of 0.60 the filter packed the band's middle so tightly that
# global routing overflowed there by 13,700 and spilled over the partitions;
# at 0.40 and routability-driven it overflowed by 575 after ten rounds.
set density 0.40

# The corridor's rows below the band are kept for the bypass repeaters. At
# this density the placer spread filter and bypass registers down into it,
# and their wires to the band and the north pins then detoured by millimetres
# through its crowded tracks. Repair places its repeaters after the
# blockage is gone.
set block       [ord::get_db_block]
set corridor_x0 [[[$block findInst u_quad1] getBBox] xMax]
set corridor_x1 [[[$block findInst u_quad2] getBBox] xMin]
set corridor_y1 [[[$block findInst u_quad1] getBBox] yMax]
set corridor    [odb::dbBlockage_create $block $corridor_x0 0 $corridor_x1 $corridor_y1]

# ---- Landing cells ----------------------------------------------------------

# The first cell behind each partition's configuration return and behind
# each line-buffer output stands beside its pin. The return stage's registers
# then leave the partitions' edge at once, and every line-buffer output sees
# one short net: the SRAM allows 64 fF there, and repair reads no limit from
# the Liberty bus group, so it never splits a net with several loads. Such a
# net gets a buffer at the pin. The cells are held while the rest is placed.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set landing    {}
set occupied   {}

# The loads of an output pin, or one buffer at the pin that drives them all
proc landing_cell {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  if {![llength $loads]} {
    return ""
  }
  set first [lindex $loads 0]
  if {[llength $loads] == 1 && [[[$first getInst] getMaster] isSequential]} {
    return [$first getInst]
  }
  set pins {}
  foreach load $loads {
    lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  }
  set name landing_[incr ::landing_count]_
  set buffer [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_4 -buffer_name $name -net_name $name]
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}
set ::landing_count 0

# Each line-buffer input that logic drives gets a buffer of its own beside the
# pin. The macro's abstract carries no gate area, and a count of the kit's
# antenna rule on the merged GDS read 214.4 behind LB0's A_DIN[16], whose
# driver stood far off and whose diode beside the pin the router joined above
# Metal3 (r29). The inputs have over 3 ns of setup slack (r29).
proc input_landing {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  set inst [$iterm getInst]
  set name lb_input_landing_[incr ::input_landing_count]_
  set buffer [insert_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
    -buffer_cell sg13g2_buf_2 -buffer_name $name -net_name $name]
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}
set ::input_landing_count 0

# A cell goes on the row nearest the edge (direction 1 up, -1 down) that has
# room for it within 60 um of the pin's x, rows counted from row_y
proc land {inst pin_x row_y direction} {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set home  [expr {round(($pin_x - $width / 2) / $::site_width) * $::site_width}]
  for {set row 0} {$row < 8} {incr row} {
    set y [expr {$row_y + $direction * $row * $::row_height}]
    set spans {}
    if {[dict exists $::occupied $y]} {
      set spans [dict get $::occupied $y]
    }
    for {set step 0} {$step * $width <= 60.0} {incr step} {
      foreach x [lsort -unique [list [expr {$home + $step * $width}] [expr {$home - $step * $width}]]] {
        set x    [expr {round($x / $::site_width) * $::site_width}]
        set free 1
        foreach span $spans {
          lassign $span x0 x1
          if {$x < $x1 && $x + $width > $x0} {
            set free 0
            break
          }
        }
        if {$free} {
          dict lappend ::occupied $y [list $x [expr {$x + $width}]]
          $inst setOrient R0
          $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
          $inst setPlacementStatus FIRM
          lappend ::landing $inst
          return
        }
      }
    }
  }
  error "no room beside the pin for [$inst getName]"
}

proc pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [ord::dbu_to_microns $x]
}

# Rows past an edge, as the floorplan cut them
proc first_row {edge direction} {
  set best ""
  foreach row [$::block getRows] {
    set y [ord::dbu_to_microns [[$row getBBox] yMin]]
    if {$direction > 0 && $y >= $edge && ($best eq "" || $y < $best)} {
      set best $y
    } elseif {$direction < 0 && $y + $::row_height <= $edge && ($best eq "" || $y > $best)} {
      set best $y
    }
  }
  return $best
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "hist_quad"} {
    set row_y [first_row [ord::dbu_to_microns [[$inst getBBox] yMax]] 1]
    foreach iterm [$inst getITerms] {
      if {[string match cfg_r* [[$iterm getMTerm] getName]]} {
        set cell [landing_cell $iterm]
        if {$cell ne ""} {
          land $cell [pin_x $iterm] $row_y 1
        }
      }
    }
  } elseif {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set row_y [first_row [ord::dbu_to_microns [[$inst getBBox] yMin]] -1]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [landing_cell $iterm]
        if {$cell ne ""} {
          land $cell [pin_x $iterm] $row_y -1
        }
      } elseif {[$iterm isInputSignal]} {
        set cell [input_landing $iterm]
        if {$cell ne ""} {
          land $cell [pin_x $iterm] $row_y -1
        }
      }
    }
  }
}
puts "Landing cells: [llength $landing], [set ::landing_count] of them buffers, [set ::input_landing_count] at line-buffer inputs"

# ---- Global placement (continued) -------------------------------------------

global_placement -skip_io -density $density
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} \
  -min_distance 1 -min_distance_in_tracks
global_placement -density $density -timing_driven -routability_driven

# ---- Spare cells ------------------------------------------------------------

# Six clusters on a grid along the band and nineteen inside the units where
# a late change is most likely, set before the corridor opens
source $::env(FLOW_DIR)/spare_cells.tcl
place_spare_cells {6 1} {8 1215 6162 1605} {u_regs 8 u_depth 7 u_frame 2 u_pix 2} clk_core

odb::dbBlockage_destroy $corridor

# Repair may resize a landing cell, so legalization may move them again
foreach inst $landing {
  $inst setPlacementStatus PLACED
}

# ---- Repair -----------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
remove_buffer_chains

# ---- Registers beside their cones -------------------------------------------

# The placer draws registers to their loads and can leave the long wire on
# the late side: covariance_magnitude[28] stood 1.2 mm from the gate that
# drives it, behind 0.3 pF, and missed by 0.016 ns after this stage's repair
# (r18). It and wide_y[22] were sign-off's worst endpoints in r16 and r17.
# After the first repair, a register whose D pin has less than 0.15 ns and
# whose Q pin has 1 ns more than that moves beside the gate behind its D pin
# when it stands over 100 um from it, unless a macro, a partition or a port
# feeds it. Judged at placement and global route (r18): moved before the
# first repair with a bound of 0.5 ns, 241 registers moved, the wire length
# grew by 16% and the first global route still had overflow after 37 rounds
# of rip-up, against 12 without the move; after it, 61 moved, 55 of them the
# line buffers' window taps, and the global route overflowed in the band.
source $::env(FLOW_DIR)/pull_registers.tcl
if {[pull_registers 100.0 0.15 1.0]} {
  repair_design
}

# A second round repairs what the removed chains leave behind
repair_timing -setup -skip_last_gasp
remove_buffer_chains

# ---- Detailed placement -----------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
hold_spare_cells

# Every placed cell's rails must now reach a supply pin
check_power_grid -net VDD -error_file $::env(LEVEL_DIR)/reports/grid_vdd.rpt
check_power_grid -net VSS -error_file $::env(LEVEL_DIR)/reports/grid_vss.rpt

write_db $::env(LEVEL_DIR)/5_place.odb

# ---- Reports ----------------------------------------------------------------

set line_buffers   [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *]
set line_inputs    [get_pins -of_objects $line_buffers -filter "direction == input"]
set quads          [get_cells -hierarchical -filter "ref_name == hist_quad" *]
set quad_inputs    [get_pins -of_objects $quads -filter "direction == input"]
set registers      [all_registers -edge_triggered]

set filter {}
foreach register $registers {
  if {[string match u_filter/* [get_full_name $register]]} {
    lappend filter $register
  }
}

set classes [list \
  "SRAM read"            [list -from $line_buffers] \
  "Line buffer write"    [list -to $line_inputs] \
  "Filter"               [list -from $filter -to $filter] \
  "APB"                  [list -from [get_clocks clk_apb]] \
  "Partition outputs"    [list -from $quads] \
  "Partition inputs"     [list -to $quad_inputs] \
  "Input ports"          [list -from [all_inputs -no_clocks]] \
  "Output ports"         [list -to [all_outputs]] \
  "Register to register" [list -from $registers -to $registers]]

source $::env(FLOW_DIR)/report_placed.tcl
