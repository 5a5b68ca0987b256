# -----------------------------------------------------------------------------
# spice_offsets_sta.tcl
# Clock pin arrivals by static timing, without derate
# -----------------------------------------------------------------------------

# One corner a session, on the flat hierarchy as make flat-timing links it
foreach name {LIBS PARTITION_NETLIST TOP_NETLIST PARTITION_SPEF TOP_SPEF PINS OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design -no_black_boxes cabrera_hist} linked] || !$linked} {
  puts "FAIL: cabrera_hist does not link"
  exit 1
}

# ---- Parasitics -------------------------------------------------------------

read_spef $::env(TOP_SPEF)
foreach instance [get_cells -filter "ref_name == hist_quad"] {
  read_spef -path [get_full_name $instance] $::env(PARTITION_SPEF)
}

# ---- Clock ------------------------------------------------------------------

# The SDC's clock and port driver, and no derate, so that the arrivals are
# those of the cell and wire models alone
create_clock -name clk_core -period 8.510 [get_ports clk_core]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
set_propagated_clock [all_clocks]

# ---- Arrivals ---------------------------------------------------------------

# Instance names of the top are flat with the hierarchy in them, so their
# dividers and brackets are escaped for the lookup
proc lookup {prefix instance pin} {
  if {$instance eq ""} {
    return [get_ports -quiet $pin]
  }
  set escaped [string map {/ \\/ [ \\[ ] \\]} $instance]
  if {$prefix ne ""} {
    set escaped "$prefix/$escaped"
  }
  return [get_pins -quiet "$escaped/$pin"]
}

proc value {pin property} {
  if {[catch {get_property $pin $property} result] || $result eq "" || $result eq "NULL"} {
    return none
  }
  return $result
}

set output  [open $::env(OUTPUT) w]
set missing 0
foreach line [split [read [open $::env(PINS)]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] prefix instance pin
  set found [lookup $prefix $instance $pin]
  if {[llength $found] != 1} {
    puts $output "MISSING\t$prefix\t$instance\t$pin"
    incr missing
    continue
  }
  set values {}
  foreach property {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall} {
    lappend values [value $found $property]
  }
  puts $output "PIN\t$prefix\t$instance\t$pin\t[join $values \t]"
}
close $output
puts "STA arrivals written, $missing pins not found"
