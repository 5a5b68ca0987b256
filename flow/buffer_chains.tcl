# -----------------------------------------------------------------------------
# buffer_chains.tcl
# Removal of repair buffer chains
# -----------------------------------------------------------------------------

# repair_timing can string dozens of its buffers in series on a side path
# and then fail on that path. Every repair buffer driven by another one is
# taken out again. remove_buffers strips every buffer in the design when it
# gets no names, so an empty list is never passed.
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [get_cells -hierarchical *rebuffer*] {
    set input  [get_pins -of_objects $inst -filter "direction == input"]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $driver] && [string match *rebuffer* [get_full_name [get_cells -of_objects $driver]]]} {
      lappend chained [get_full_name $inst]
    }
  }
  puts "Chained repair buffers: [llength $chained]"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}
