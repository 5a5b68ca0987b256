# -----------------------------------------------------------------------------
# pull_registers.tcl
# Registers moved beside the cone that drives their data input
# -----------------------------------------------------------------------------

# The placer draws a register towards its loads. Where its data input comes
# late from a cone far away and its output has time to spare, the wire is
# better on the output side: the register is moved beside the gate that drives
# its D pin, and the repair that follows buffers the output net. Slack is read
# on placement parasitics with ideal clocks. Registers whose D pin is driven by
# a macro, a partition or a port, directly or through buffers, stay where
# they are.
#
#   reach      distance in um from the driver beyond which a register moves
#   late       D pin slack in ns below which a register moves
#   spare      how much more slack in ns its Q pin must have than its D pin
proc pull_registers {reach late spare} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set candidates {}
  foreach cell [all_registers -edge_triggered] {
    set d [get_pins -quiet [get_full_name $cell]/D]
    set q [get_pins -quiet [get_full_name $cell]/Q]
    if {![llength $d] || ![llength $q]} {
      continue
    }
    set d_slack [get_property $d slack_max]
    set q_slack [get_property $q slack_max]
    if {$d_slack eq "" || $q_slack eq "" || $d_slack >= $late || $q_slack < $d_slack + $spare} {
      continue
    }
    set inst  [sta::sta_to_db_inst $cell]
    set net   [[$inst findITerm D] getNet]

    # The timing-driven placer keeps the buffers that it adds, so the gate
    # behind the D pin is found through the buffers that serve this register
    # alone, which go when it moves
    set driver ""
    set chain  {}
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [llength [$net getITerms]] != 2 ||
          ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] || $driver eq "" || [[$driver getMaster] isBlock]} {
      continue
    }

    # A register fed through buffers from a macro's output stays: moved to
    # the line buffers' landing cells, 55 window-tap registers sent their
    # fan-out back across the band, global-route demand grew by 15% and the
    # band overflowed after 50 rounds of rip-up (r18)
    set source $driver
    set edge   0
    while {[string match sg13g2_buf_* [[$source getMaster] getName]]} {
      set input [[$source findITerm A] getNet]
      if {$input eq "NULL" || [llength [$input getBTerms]]} {
        set edge 1
        break
      }
      set upstream ""
      foreach other [$input getITerms] {
        if {[$other isOutputSignal]} {
          set upstream [$other getInst]
        }
      }
      if {$upstream eq ""} {
        break
      }
      set source $upstream
    }
    if {$edge || [[$source getMaster] isBlock]} {
      continue
    }
    set box [$driver getBBox]
    set dx  [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy  [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] x y
    set far [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]]
    if {$far <= $reach} {
      continue
    }
    lappend candidates [list $inst $dx $dy $far $d_slack $q_slack $chain]
  }
  set buffers {}
  foreach entry $candidates {
    lassign $entry inst dx dy far d_slack q_slack chain
    $inst setLocation $dx $dy
    foreach buffer $chain {
      lappend buffers [$buffer getName]
    }
    puts [format "Register %s: D slack %.3f ns, Q slack %.3f ns, moved %.0f um to its driver, %d buffers out" \
      [$inst getName] $d_slack $q_slack $far [llength $chain]]
  }
  # remove_buffers strips every buffer when it gets no names
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  puts "Registers pulled to their cones: [llength $candidates], buffers taken out: [llength $buffers]"
  estimate_parasitics -placement
  return [llength $candidates]
}
