# -----------------------------------------------------------------------------
# clock_trim.tcl
# Routed trim of the top's register groups and line buffers
# -----------------------------------------------------------------------------

# The gate groups are balanced at the tree on placement parasitics. Once
# routed, the groups whose tree runs far across the band came out up to
# 0.57 ns early (the pixel FIFO's entries) while the rest moved by under
# 0.15 ns, so each group is trimmed again here on sign-off's extraction of
# the routed top. A buffer of a chain adds about trim_step at the slow corner.
set ::trim_step      0.095
set ::trim_tolerance 0.060

# The instance that drives a clock pin, or none at a port net
proc chain_above {iterm} {
  set driver [clock_driver $iterm]
  if {$driver eq ""} {
    return ""
  }
  return [$driver getInst]
}

# A buffer that the gate balance or an earlier trim added
proc chain_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match clock_balance_* $name] || [string match clock_trim_* $name]}]
}

# A chain buffer that serves the given loads alone, and so can go
proc removable {inst loads} {
  if {![chain_buffer $inst]} {
    return 0
  }
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $loads $iterm] < 0} {
      return 0
    }
  }
  return 1
}

# Takes a chain buffer out: its loads move to its input net
proc take_out {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads  {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
}

# Every register group of the top's own registers, with its mean arrival at
# the slow corner and its entry pins. The partitions' pins and the macros
# are scheduled apart and never trimmed here.
proc trim_groups {clock} {
  set paths [gate_paths [ord::get_db_block]]
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure $clock] name registers means
  set groups  {}
  set entries {}
  dict for {pin by_corner} $registers {
    set iterm  [sta::sta_to_db_pin $pin]
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq "hist_quad" || $master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
      continue
    }
    lassign [balance_pin $iterm $paths] key entry
    dict lappend groups $key [expr {[lindex [dict values $by_corner] 0] * 1e9}]
    dict set entries $key $entry 1
  }
  set result {}
  dict for {key arrivals} $groups {
    dict set result $key [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
                               [dict keys [dict get $entries $key]] [llength $arrivals]]
  }
  return $result
}

# Brings each group's mean to the target: buffers go in at its entry pins,
# or the chain buffers above a single entry come out. Returns the nets whose
# pins changed. The trunk nets above the register tree's root are left alone.
proc trim_clock {clock target} {
  set block   [ord::get_db_block]
  set groups  [trim_groups $clock]
  set added   0
  set removed 0
  set skipped 0
  dict for {key value} $groups {
    lassign $value mean pins count
    set need [expr {$target - $mean}]
    if {abs($need) <= $::trim_tolerance} {
      continue
    }
    set steps [expr {int(round($need / $::trim_step))}]
    set names {}
    foreach pin $pins {
      lappend names [[$pin getInst] getName]
    }
    if {[lsearch -glob $names clock_top_*] >= 0 || [lsearch -glob $names clock_quad_*] >= 0} {
      incr skipped
      continue
    }
    if {$steps > 0} {
      set loads {}
      foreach pin $pins {
        lappend loads [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
      }
      lassign [[[lindex $pins 0] getInst] getLocation] x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      for {set i 0} {$i < $steps} {incr i} {
        set name clock_trim_[incr ::trim_count]_
        set buffer [insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 -location $location \
                      -buffer_name $name -net_name $name]
        set loads [get_pins -of_objects $buffer -filter "direction == input"]
      }
      incr added $steps
      puts [format "Trim %-55s %4d registers %7.3f ns, %+d buffers" $key $count $mean $steps]
    } else {
      # Only a single entry's own chain buffers can come out
      set taken 0
      if {[llength $pins] == 1} {
        set pin [lindex $pins 0]
        if {[string match gate:* $key]} {
          while {$taken < -$steps} {
            set above [chain_above $pin]
            if {$above eq "" || ![removable $above [list $pin]]} {
              break
            }
            take_out $above
            incr taken
          }
        } else {
          set inst [$pin getInst]
          while {$taken < -$steps && [chain_buffer $inst]} {
            set below {}
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
              if {[$iterm isInputSignal]} {
                lappend below $iterm
              }
            }
            take_out $inst
            incr taken
            if {[llength $below] != 1} {
              break
            }
            set inst [[lindex $below 0] getInst]
          }
        }
      }
      incr removed $taken
      puts [format "Trim %-55s %4d registers %7.3f ns, -%d of %d buffers" $key $count $mean $taken [expr {-$steps}]]
    }
  }
  puts [format "Clock trim to %.3f ns: %d buffers added, %d removed, %d groups on the trunk left alone" \
    $target $added $removed $skipped]
}
set ::trim_count 0

# ---- Line buffers -----------------------------------------------------------

# The latest line-buffer clock pin against a reference arrival, slow corner
proc line_buffer_offset {clock reference} {
  set latest -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
      continue
    }
    foreach name {A_CLK B_CLK} {
      set latest [expr {max($latest, [pin_arrival [$inst getName]/$name $clock slow])}]
    }
  }
  return [expr {$latest - $reference}]
}

# The line buffers hang beside the register tree from the top trunk's root.
# A late branch moves trunk delay below the root on the registers' side, so
# that the registers keep their arrival and the line buffers come earlier.
# An early one takes delay at its own root, which the derivation allows.
proc trim_line_buffers {clock reference plan} {
  set block  [ord::get_db_block]
  set offset [line_buffer_offset $clock $reference]
  set steps  [expr {int(round(($offset - $plan) / $::trim_step))}]
  puts [format "Line buffer offset before trim: %7.3f ns against %7.3f ns" $offset $plan]
  if {abs($offset - $plan) <= $::trim_tolerance || $steps == 0} {
    return
  }
  set root   [$block findInst clock_top_root]
  set branch [[$block findInst clock_buffer_trunk_1] findITerm A]
  if {$steps > 0} {
    set pads {}
    foreach inst [$block getInsts] {
      if {[string match clock_top_delay_* [$inst getName]]} {
        lappend pads $inst
      }
    }
    if {[llength $pads] < $steps} {
      error "the top trunk has [llength $pads] delay buffers, $steps needed"
    }
    set loads {}
    foreach iterm [[[$root findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $branch} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    lassign [$root getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set i 0} {$i < $steps} {incr i} {
      take_out [lindex $pads end-$i]
      set name clock_trim_root_[incr ::trim_count]_
      set buffer [insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 -location $location \
                    -buffer_name $name -net_name $name]
      set loads [get_pins -of_objects $buffer -filter "direction == input"]
    }
    puts "Line buffer trim: $steps trunk buffers moved below the root"
  } else {
    set loads [get_pins clock_buffer_trunk_1/A]
    lassign [[$branch getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set i 0} {$i < -$steps} {incr i} {
      set name clock_trim_branch_[incr ::trim_count]_
      set buffer [insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_8 -location $location \
                    -buffer_name $name -net_name $name]
      set loads [get_pins -of_objects $buffer -filter "direction == input"]
    }
    puts "Line buffer trim: [expr {-$steps}] buffers at the branch root"
  }
}
