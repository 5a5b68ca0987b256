# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chain stitching by clock domain and location
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl

read_db  $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# ---- Clock roots ------------------------------------------------------------

# Follows a clock pin back through buffers, inverters and clock gates to its
# port. An odd number of inversions marks a falling-edge sink, which would
# need a lockup latch on a chain of rising-edge flops.
proc clock_root {iterm} {
  set net       [$iterm getNet]
  set inversion 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1 || ![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      error "clock of [[$iterm getInst] getName] passes through $master [$inst getName]"
    }
    if {[string match sg13g2_*inv* $master]} {
      set inversion [expr {!$inversion}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {$inversion} {
    error "clock of [[$iterm getInst] getName] is inverted"
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# ---- Scan flops by domain ---------------------------------------------------

# SCAN_PLAN holds one "clock first_bit last_bit" entry per clock domain, each
# domain's chains on consecutive scan port bits
set plan    $::env(SCAN_PLAN)
set domains {}
foreach {clock first last} $plan {
  dict set domains $clock {}
}

foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] is clocked by $clock, which has no chains"
  }
  set box [$inst getBBox]
  set x   [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y   [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend domains $clock [list $inst $x $y]
}

# ---- Scan enable ------------------------------------------------------------

# scan_en goes straight from its port to every scan flop and clock gate, so
# that all of them see it in the same cycle. A partition's scan_en pin is
# checked in the same way.
set enable_net [[$block findBTerm scan_en] getNet]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp* $master] || [string match sg13g2_*lgcp* $master]} {
    set pin [$inst findITerm SCE]
  } elseif {[[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL"} {
    set pin [$inst findITerm scan_en]
  } else {
    continue
  }
  if {[$pin getNet] eq "NULL" && [string match sg13g2_sdfrbp* $master]} {
    $pin connect $enable_net
  }
  if {[$pin getNet] ne $enable_net} {
    error "[$inst getName]/[[$pin getMTerm] getName] is not driven by scan_en"
  }
}

# ---- Chain order ------------------------------------------------------------

# Splits one domain's flops into equal vertical stripes, one a chain from
# west to east. Each stripe is walked in an even number of columns, down the
# first and up the next, so that a chain starts and ends on the north side
# where the scan ports are.
proc stripe_chains {flops count} {
  set flops  [lsort -real -index 1 $flops]
  set total  [llength $flops]
  set chains {}
  set start  0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end    [expr {($chain + 1) * $total / $count}]
    set stripe [lrange $flops $start [expr {$end - 1}]]
    set start  $end

    set xs     [lsort -real [lmap flop $stripe {lindex $flop 1}]]
    set ys     [lsort -real [lmap flop $stripe {lindex $flop 2}]]
    set west   [lindex $xs 0]
    set width  [expr {max([lindex $xs end] - $west, 1.0)}]
    set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]

    # Column count that balances the vertical runs against the sideways
    # steps inside a column, rounded to an even number
    set columns [expr {max(2, 2 * round(sqrt([llength $stripe] * $width / (3.0 * $height)) / 2.0))}]
    set pitch   [expr {$width / $columns}]

    set keyed {}
    foreach flop $stripe {
      lassign $flop inst x y
      set column [expr {min($columns - 1, int(($x - $west) / $pitch))}]
      set rank   [expr {$column % 2 ? $y : -$y}]
      lappend keyed [list $column $rank $inst]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lappend chains [lmap entry $keyed {lindex $entry 2}]
  }
  return $chains
}

# A chain must not end on a synchronizer's first stage, whose output would
# then also reach a port. The last other flop of the chain is moved to its
# end instead.
set chains {}
foreach {clock first last} $plan {
  set count [expr {$last - $first + 1}]
  set bit   $first
  foreach order [stripe_chains [dict get $domains $clock] $count] {
    set index [llength $order]
    while {[string match *stage1_q* [[lindex $order [incr index -1]] getName]]} {
      if {$index == 0} {
        error "chain $bit holds only synchronizer first stages"
      }
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend chains [list $bit $clock $order]
    incr bit
  }
}

# ---- Stitching --------------------------------------------------------------

set stitched {}
foreach chain $chains {
  lassign $chain bit clock order

  set in_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  if {[llength [$in_net getITerms]] > 0} {
    error "scan_in\[$bit\] already has loads"
  }
  set previous $in_net
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The port is tied low until its chain is stitched, from a tie cell of its
  # own or one shared through buffers. Cells left driving nothing go.
  set out_port [$block findBTerm "scan_out\[$bit\]"]
  set net      [$out_port getNet]
  set tie      {}
  while {true} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_out\[$bit\] is not tied off"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend tie $inst $net
    if {[string match sg13g2_tie* $master]} {
      break
    }
    if {![string match sg13g2_buf* $master]} {
      error "scan_out\[$bit\] is driven by $master [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }

  $out_port disconnect
  $out_port connect $previous
  foreach {inst net} $tie {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      break
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  lappend stitched [list $bit $clock [lmap inst $order {$inst getName}]]
}

# ---- Chains through partitions ----------------------------------------------

# Follows a net through buffers to the port at its end
proc scan_port {net direction} {
  while {[llength [$net getBTerms]] == 0} {
    if {$direction eq "in"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set pin [[$driver getInst] findITerm A]
    } else {
      set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
      if {[llength $loads] != 1} {
        return ""
      }
      set pin [[[lindex $loads 0] getInst] findITerm X]
    }
    if {$pin eq "NULL"} {
      return ""
    }
    set net [$pin getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# A partition's chains run between top ports wired in the RTL. They are read
# from the partition's own report, under SCAN_BLOCK_REPORTS as pairs of
# master name and report path.
set chains $stitched
if {[info exists ::env(SCAN_BLOCK_REPORTS)]} {
  foreach {master_name report} $::env(SCAN_BLOCK_REPORTS) {
    set block_chains {}
    set file [open $report]
    while {[gets $file line] >= 0} {
      if {[regexp {^chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)} $line -> chain]} {
        dict set block_chains $chain {}
      } elseif {[regexp {^\s+\d+\s+(\S+)} $line -> name]} {
        dict lappend block_chains $chain $name
      }
    }
    close $file

    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      set clock [clock_root [$inst findITerm clk_core]]
      dict for {chain names} $block_chains {
        set in_port  [scan_port [[$inst findITerm "scan_in\[$chain\]"] getNet] in]
        set out_port [scan_port [[$inst findITerm "scan_out\[$chain\]"] getNet] out]
        if {![regexp {^scan_in\[(\d+)\]$} $in_port -> bit] || $out_port ne "scan_out\[$bit\]"} {
          error "[$inst getName] chain $chain runs from '$in_port' to '$out_port'"
        }
        lappend chains [list $bit $clock [lmap name $names {string cat [$inst getName] / $name}]]
      }
    }
  }
}

# ---- Buffering --------------------------------------------------------------

# scan_en now loads every flop, and the last flop of each chain drives a port.
# Repair skips a net held by case analysis, so scan_en is released here.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# ---- Chain report -----------------------------------------------------------

set chains [lsort -integer -index 0 $chains]
set report [open $::env(SCAN_REPORT) w]
puts $report [format "%-6s %-10s %7s" chain clock length]
foreach chain $chains {
  lassign $chain bit clock names
  puts $report [format "%-6s %-10s %7d" $bit $clock [llength $names]]
  puts [format "Chain %2d  %-10s %6d flops" $bit $clock [llength $names]]
}
foreach chain $chains {
  lassign $chain bit clock names
  puts $report ""
  puts $report "chain $bit clock $clock length [llength $names]"
  set position 0
  foreach name $names {
    puts $report [format "%6d %s" [incr position] [string map {\\ {}} $name]]
  }
}
close $report

write_db      $::env(OUT_DB)
write_verilog $::env(SCAN_NETLIST)
