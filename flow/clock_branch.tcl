# -----------------------------------------------------------------------------
# clock_branch.tcl
# Hand-built clock branches and arrival measurement
# -----------------------------------------------------------------------------

# Buffers of a branch stand at most this far apart (um)
set ::branch_step 200.0

# One buffer of a branch at x, y (um) driven by net input; returns its output net
proc branch_buffer {name x y input {cell sg13g2_buf_16}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst   [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# A straight run of count buffers from x0, y0 to x1, y1, the last one at the end
proc branch_run {name input x0 y0 x1 y1 count} {
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set x   [expr {$x0 + ($x1 - $x0) * $i / $count}]
    set y   [expr {$y0 + ($y1 - $y0) * $i / $count}]
    set net [branch_buffer ${name}_$i $x $y $net]
  }
  return $net
}

# Buffers needed for a run of the given length
proc branch_count {length} {
  return [expr {max(1, int(ceil($length / $::branch_step)))}]
}

# Arrival of a rising clock edge at an instance pin at one corner, in ns,
# midway between early and late as the port budgets measure it
proc pin_arrival {name clock corner} {
  # Arrivals are only searched as far as a timing query needs them
  sta::worst_slack_cmd max
  set pin   [sta::find_pin $name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $found $clock $corner] * 1e9}]
}

# The partition's view gives the latency from its clock pin to its latest
# register as max_clock_tree_path
proc view_latency {} {
  foreach lib $::env(LIBS_SLOW) {
    if {[string match *hist_quad_slow.lib $lib]} {
      set file [open $lib]
      set text [read $file]
      close $file
      if {[regexp {pin\("clk_core"\).*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
             $text -> latency]} {
        return $latency
      }
    }
  }
  error "no max_clock_tree_path for clk_core in the partition's slow view"
}

# Mean register arrival of a clock at one corner, in ns
proc register_mean {clock corner} {
  lassign [::clock_arrival::measure $clock] name registers means
  return [expr {[dict get $means $corner] * 1e9}]
}

# The tree builder can leave a branch point with more loads than the kit's
# fanout limit. Its loads are split west to east into groups of at most
# eight, each behind a buffer of its own at the group's centre.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    for {set i 0} {$i < [llength $loads]} {incr i $limit} {
      set group [lrange $loads $i [expr {$i + $limit - 1}]]
      set x 0.0
      set y 0.0
      set pins {}
      foreach load $group {
        set x [expr {$x + [lindex $load 0]}]
        set y [expr {$y + [lindex $load 1]}]
        lappend pins [get_pins [lindex $load 2]]
      }
      set location [list [ord::dbu_to_microns [expr {int($x / [llength $group])}]] \
                         [ord::dbu_to_microns [expr {int($y / [llength $group])}]]]
      set name clock_split_[incr count]_
      insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location $location \
        -buffer_name $name -net_name $name
    }
  }
  puts "Clock fanout buffers: $count"
}

# The output pin that drives a clock pin's net, or none at a port net
proc clock_driver {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return $candidate
    }
  }
  return ""
}

# The clock pin of the gate above a gate, or none below the port
proc gate_above {iterm} {
  while {[set driver [clock_driver $iterm]] ne ""} {
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      return [$inst findITerm CLK]
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Nets between the port and each gate that no other gate stands above
proc gate_paths {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {[gate_above $iterm] ne ""} {
      continue
    }
    while {1} {
      dict set nets [[$iterm getNet] getName] 1
      set driver [clock_driver $iterm]
      if {$driver eq ""} {
        break
      }
      set iterm [[$driver getInst] findITerm A]
    }
  }
  return $nets
}

# The group of a register's clock pin and the pin where the group's delay
# goes in. A group is the registers behind one clock gate, or the free
# registers that branch off one net of the gates' own tree.
proc balance_pin {iterm paths} {
  while {1} {
    set net [$iterm getNet]
    if {[dict exists $paths [$net getName]]} {
      return [list net:[$net getName] $iterm]
    }
    set driver [clock_driver $iterm]
    if {$driver eq ""} {
      return [list net:[$net getName] $iterm]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set clock [$inst findITerm CLK]
      return [list gate:[$inst getName] $clock]
    }
    set iterm [$inst findITerm A]
  }
}

# Mean arrival of each register group at the slow corner, and the pins
# where each group's delay goes in
proc group_means {clock paths} {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure $clock] name registers means
  set groups {}
  set entries {}
  dict for {pin by_corner} $registers {
    lassign [balance_pin [sta::sta_to_db_pin $pin] $paths] key entry
    dict lappend groups $key [expr {[lindex [dict values $by_corner] 0] * 1e9}]
    dict set entries $key $entry 1
  }
  set result {}
  dict for {key arrivals} $groups {
    dict set result $key [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
                               [dict keys [dict get $entries $key]]]
  }
  return $result
}

# Each group is delayed at its entry pins until its mean arrival meets the
# latest group's. The tree builder balances the gates' own tree against the
# registers' coarsely, and gates differ by more than a nanosecond. Gates
# stand behind other gates, so a gate takes no more delay than the least
# that any group below it still needs. A chain can't be shortened again, so
# the first round adds three fifths of the need at 0.1 ns a buffer, and each
# later one four fifths at the delay that the group's last round showed.
proc balance_gates {clock} {
  set paths  [gate_paths [ord::get_db_block]]
  set groups [group_means $clock $paths]
  set means  [dict map {key value} $groups {lindex $value 0}]
  set target [tcl::mathfunc::max {*}[dict values $means]]

  # The gate group above each gate group, where there is one
  set parents {}
  dict for {key value} $groups {
    if {[string match gate:* $key]} {
      set above [gate_above [lindex $value 1 0]]
      if {$above ne "" && [dict exists $means gate:[[$above getInst] getName]]} {
        dict set parents $key gate:[[$above getInst] getName]
      }
    }
  }

  set delays {}
  for {set round 1} {$round <= 4} {incr round} {
    # The least need in each group's subtree, passed up from every group
    set least {}
    dict for {key mean} $means {
      set need [expr {$target - $mean}]
      set node $key
      while {1} {
        if {![dict exists $least $node] || [dict get $least $node] > $need} {
          dict set least $node $need
        }
        if {![dict exists $parents $node]} {
          break
        }
        set node [dict get $parents $node]
      }
    }

    set added {}
    dict for {key need} $least {
      if {[dict exists $parents $key]} {
        set need [expr {$need - [dict get $least [dict get $parents $key]]}]
      }
      if {[dict exists $delays $key]} {
        set count [expr {int(0.8 * $need / [dict get $delays $key])}]
      } else {
        set count [expr {int(0.6 * $need / 0.1)}]
      }
      if {$count < 1} {
        continue
      }
      set pins {}
      foreach entry [lindex [dict get $groups $key] 1] {
        lappend pins [get_pins [[$entry getInst] getName]/[[$entry getMTerm] getName]]
      }
      lassign [[[lindex [dict get $groups $key] 1 0] getInst] getLocation] x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      for {set i 0} {$i < $count} {incr i} {
        set name clock_balance_[incr ::balance_count]_
        insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location $location \
          -buffer_name $name -net_name $name
        set pins [get_pins -of_objects [get_cells *$name*] -filter "direction == input"]
      }
      dict set added $key $count
    }
    if {![dict size $added]} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    set groups   [group_means $clock $paths]
    set previous $means
    set means    [dict map {key value} $groups {lindex $value 0}]
    dict for {key count} $added {
      set gain [expr {([dict get $means $key] - [dict get $previous $key]) / $count}]
      # Legalization moves the rest of the tree too, so a round's gain is
      # noisy; it is held to what one buffer of the chain can add
      dict set delays $key [expr {min(max($gain, 0.06), 0.2)}]
    }
    set values [dict values $means]
    puts [format "Gate balance round %d: %d groups, %d buffers, %.3f to %.3f ns against %.3f ns" \
      $round [dict size $means] [tcl::mathop::+ {*}[dict values $added]] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
  }
}
set ::balance_count 0
