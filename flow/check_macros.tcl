# -----------------------------------------------------------------------------
# check_macros.tcl
# Macro legality: die, manufacturing grid, overlaps
# -----------------------------------------------------------------------------

proc check_macros {} {
  set block   [ord::get_db_block]
  set grid    [[ord::get_db_tech] getManufacturingGrid]
  set die     [$block getDieArea]
  set macros  {}
  set errors  0

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isFixed]} {
      puts "Macro $name is not fixed"
      incr errors
    }
    if {$x % $grid || $y % $grid} {
      puts "Macro $name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) is off the manufacturing grid"
      incr errors
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "Macro $name lies outside the die"
      incr errors
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "Macros $name and [$other getName] overlap"
        incr errors
      }
    }
  }

  if {$errors} {
    error "$errors macro placement errors"
  }
  puts "Macros legal: [llength $macros]"
}
