# -----------------------------------------------------------------------------
# spare_cells.tcl
# Spare cell clusters for metal-only changes
# -----------------------------------------------------------------------------

# Kinds and counts of one cluster, weighted as synthesis onto these kinds
# maps a register with its decode and comparator (spec section 7.5)
set ::spare_cluster {
  flop  sg13g2_sdfrbpq_1 2
  a21oi sg13g2_a21oi_1   4
  o21ai sg13g2_o21ai_1   2
  inv   sg13g2_inv_1     4
  nand2 sg13g2_nand2_1   2
  nor2  sg13g2_nor2_1    2
  mux2  sg13g2_mux2_1    1
  xnor2 sg13g2_xnor2_1   1
}

# Fixed obstructions: macros, partitions and placement blockages, in dbu
proc spare_obstructions {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# The row and site nearest a point where a span of the given width is clear
# of every obstruction, as {x y} in dbu
proc spare_site {block obstructions x y width} {
  set best ""
  foreach row [$block getRows] {
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set row_y [$box yMin]
    set dy    [expr {abs($row_y - $y)}]
    if {$best ne "" && $dy > [lindex $best 0]} {
      continue
    }
    set x0 [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
    set x0 [expr {[$box xMin] + (($x0 - [$box xMin]) / $site) * $site}]
    foreach step {0 1 -1 2 -2 4 -4 8 -8 16 -16 32 -32} {
      set sx [expr {$x0 + $step * $width}]
      if {$sx < [$box xMin] || $sx + $width > [$box xMax]} {
        continue
      }
      set clear 1
      foreach obstruction $obstructions {
        lassign $obstruction ox0 oy0 ox1 oy1
        if {$sx < $ox1 && $sx + $width > $ox0 && $row_y < $oy1 && [$box yMax] > $oy0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set cost [expr {$dy + abs($sx - $x)}]
        if {$best eq "" || $cost < [lindex $best 1]} {
          set best [list $dy $cost $sx $row_y]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free row near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um for a spare cluster"
  }
  return [lrange $best 2 3]
}

# Points inside a unit: its cells cut into equal slices from west to east,
# one point at each slice's median
proc unit_points {block prefix count} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend cells [list $x $y]
    }
  }
  if {[llength $cells] < $count} {
    error "unit $prefix has [llength $cells] cells, too few for $count spare clusters"
  }
  set cells  [lsort -integer -index 0 $cells]
  set points {}
  for {set slice 0} {$slice < $count} {incr slice} {
    set part [lrange $cells [expr {$slice * [llength $cells] / $count}] \
                            [expr {($slice + 1) * [llength $cells] / $count - 1}]]
    set xs [lsort -integer [lmap cell $part {lindex $cell 0}]]
    set ys [lsort -integer [lmap cell $part {lindex $cell 1}]]
    lappend points [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
  }
  return $points
}

# One cluster: its cells side by side on two rows from the site found, spare
# gates' inputs and flops' D pins tied low, the flops' resets tied high and
# their clocks on the level's clock net. Scan stitching joins the flops' SCE
# and SCD pins and their Q nets later; every gate output stays open.
proc spare_cluster {block obstructions x y clock_net} {
  set db     [ord::get_db]
  set cells  {}
  set width  0
  foreach {kind master count} $::spare_cluster {
    for {set i 0} {$i < $count} {incr i} {
      set cell [$db findMaster $master]
      if {$cell eq "NULL"} {
        error "no master $master for spare $kind"
      }
      lappend cells $kind $cell
      incr width [$cell getWidth]
    }
  }
  set row_width [expr {$width / 2 + [[$db findMaster sg13g2_sdfrbpq_1] getWidth]}]
  lassign [spare_site $block $obstructions $x $y $row_width] sx sy
  set height [[[lindex [$block getRows] 0] getSite] getHeight]

  set low_pins  {}
  set high_pins {}
  set cx $sx
  set cy $sy
  foreach {kind master} $cells {
    dict incr ::spare_count $kind
    set name spare_${kind}_[dict get $::spare_count $kind]
    set inst [odb::dbInst_create $block $master $name]
    if {$cx + [$master getWidth] > $sx + $row_width} {
      set cx $sx
      set cy [expr {$cy == $sy ? $sy + $height : $sy}]
    }
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr cx [$master getWidth]
    if {$kind eq "flop"} {
      [$inst findITerm Q] connect [odb::dbNet_create $block ${name}_q]
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch -- [[$iterm getMTerm] getName] {
        CLK     { $iterm connect $clock_net }
        RESET_B { lappend high_pins $iterm }
        SCD     -
        SCE     { }
        default { lappend low_pins $iterm }
      }
    }
    lappend ::spare_cells $inst
  }

  # Ties of at most eight loads each, the Liberty's fanout limit
  foreach {kind master pin pins} [list tielo sg13g2_tielo L_LO $low_pins tiehi sg13g2_tiehi L_HI $high_pins] {
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      dict incr ::spare_count $kind
      set name spare_${kind}_[dict get $::spare_count $kind]
      set tie  [odb::dbInst_create $block [$db findMaster $master] $name]
      $tie setLocation $cx $cy
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $pins $first [expr {$first + 7}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend ::spare_cells $tie
    }
  }

}

# Clusters at each point of a cols x rows grid over the given area and at
# each unit's points; units are {prefix count ...}
proc place_spare_cells {grid area units clock} {
  set block        [ord::get_db_block]
  set obstructions [spare_obstructions $block]
  set clock_net    [[$block findBTerm $clock] getNet]
  set ::spare_count {}
  set ::spare_cells {}

  set points {}
  lassign $grid columns rows
  lassign [lmap value $area {ord::microns_to_dbu $value}] ax0 ay0 ax1 ay1
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points grid [list [expr {$ax0 + ($ax1 - $ax0) * (2 * $column + 1) / (2 * $columns)}] \
                                [expr {$ay0 + ($ay1 - $ay0) * (2 * $row + 1) / (2 * $rows)}]]
    }
  }
  foreach {prefix count} $units {
    foreach point [unit_points $block $prefix/ $count] {
      lappend points $prefix $point
    }
  }

  foreach {where point} $points {
    lassign $point x y
    spare_cluster $block $obstructions $x $y $clock_net
    puts [format "Spare cluster (%s) at %.1f %.1f um" $where [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts "Spare cells: [join [lmap {kind count} $::spare_count {format {%s %d} $kind $count}] {, }]"

  # Supplies are joined first, since global_connect passes over dont_touch
  # cells. Repair and the tree may then neither size nor use the gates and
  # ties. A spare flop stays free, because the tree builder stops at a
  # dont_touch sink (ODB-0370).
  global_connect
  foreach inst $::spare_cells {
    if {![string match spare_flop_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# After legalization the spares are held where they stand, so that later
# legalizations, the tree and repair leave them in place
proc hold_spare_cells {} {
  foreach inst $::spare_cells {
    $inst setPlacementStatus FIRM
  }
}
