# -----------------------------------------------------------------------------
# landing_sites.tcl
# The free site nearest a pin, for a diode that must stand beside it
# -----------------------------------------------------------------------------

# A diode guards a gate against the antenna rule only at the metal levels
# that join it to that gate. The legalizer puts a new cell on the nearest
# free space, which in a full region lies several microns away, where the
# router can join it to the net above the wire that it should guard. These
# procs give each such cell the site nearest its target point instead: clear of macros, fixed cells, the gates
# that diodes stand beside, and cells landed before it, but not of movable
# cells. The landed cell is set FIRM, so the legalizer moves the movable
# cells that it covers; landing::release sets it back to PLACED.
#
# Usage: landing::start, landing::keep for each gate that diodes stand
# beside, landing::place for each cell, detailed_placement,
# landing::release. landing::place returns the movable cells that the landed
# cell covers, which the legalizer will move.

namespace eval landing {
  variable rows   {}
  variable hard   {}
  variable taken  {}
  variable cells  {}
  variable landed {}
}

proc landing::row_key {y} {
  return [expr {int($y)}]
}

# Rows, hard placement blockages, the spans of fixed cells, and the movable
# cells of each row. A FIRM cell under a half-density blockage fails the
# legalizer's row check, so the stages that land cells remove those first.
proc landing::start {} {
  variable rows
  variable hard
  variable taken
  variable cells
  variable landed
  set block  [ord::get_db_block]
  set rows   {}
  set hard   {}
  set taken  [dict create]
  set cells  [dict create]
  set landed {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      error "landing: a half-density blockage is left at [[$blockage getBBox] xMin] [[$blockage getBBox] yMin]"
    }
    set box [$blockage getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      dict lappend taken [landing::row_key [$box yMin]] [list [$box xMin] [$box xMax]]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      dict lappend cells [landing::row_key [$box yMin]] [list [$box xMin] [$box xMax] $inst]
    }
  }
}

# A gate that a diode stands beside keeps its site
proc landing::keep {inst} {
  variable taken
  set box [$inst getBBox]
  dict lappend taken [landing::row_key [$box yMin]] [list [$box xMin] [$box xMax]]
}

proc landing::free {y y1 x0 x1} {
  variable taken
  variable hard
  foreach area $hard {
    lassign $area bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
      return 0
    }
  }
  set key [landing::row_key $y]
  if {![dict exists $taken $key]} {
    return 1
  }
  foreach span [dict get $taken $key] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# The cell goes on the free site nearest (x, y) in dbu, within reach um along
# both axes together. Returns the movable cells that it covers. Where no
# site is free within reach, the cell is left at the point for the
# legalizer.
proc landing::place {cell x y reach} {
  variable rows
  variable taken
  variable cells
  variable landed
  set width [[$cell getMaster] getWidth]
  set reach [ord::microns_to_dbu $reach]
  set best  {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1 step orient
    set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$dy > $reach || $x1 - $x0 < $width} {
      continue
    }
    if {[llength $best] && $dy >= [lindex $best 0]} {
      continue
    }
    set home [expr {$x0 + round(double($x - $width / 2 - $x0) / $step) * $step}]
    set home [expr {min(max($home, $x0), $x0 + (($x1 - $x0 - $width) / $step) * $step)}]
    for {set k 0} {$k * $step <= $reach - $dy} {incr k} {
      set found ""
      foreach cx [list [expr {$home - $k * $step}] [expr {$home + $k * $step}]] {
        if {$cx < $x0 || $cx + $width > $x1} {
          continue
        }
        if {[landing::free $y0 $y1 $cx [expr {$cx + $width}]]} {
          set found $cx
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {$dy + abs($found + $width / 2 - $x)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $found $y0 $orient]
        }
        break
      }
    }
  }
  if {![llength $best]} {
    puts [format "Landing: no free site within %.1f um of %.2f %.2f um for %s, left to the legalizer" \
      [ord::dbu_to_microns $reach] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$cell getName]]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return {}
  }
  lassign $best cost cx cy orient
  $cell setOrient $orient
  $cell setLocation $cx $cy
  $cell setPlacementStatus FIRM
  dict lappend taken [landing::row_key $cy] [list $cx [expr {$cx + $width}]]
  lappend landed $cell
  set covered {}
  set key [landing::row_key $cy]
  if {[dict exists $cells $key]} {
    foreach span [dict get $cells $key] {
      if {$cx < [lindex $span 1] && $cx + $width > [lindex $span 0]} {
        lappend covered [lindex $span 2]
      }
    }
  }
  return $covered
}

# The point beside a gate's input pin where its diode should stand
proc landing::pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc landing::release {} {
  variable landed
  foreach cell $landed {
    if {[$cell getPlacementStatus] eq "FIRM"} {
      $cell setPlacementStatus PLACED
    }
  }
  set count [llength $landed]
  set landed {}
  return $count
}

# Half-density blockages have spread the global placement; the legalizer's
# row check fails a FIRM cell under one, so stages that land cells remove them
proc landing::remove_density_blockages {} {
  set count 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      odb::dbBlockage_destroy $blockage
      incr count
    }
  }
  return $count
}
