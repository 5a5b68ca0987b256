# -----------------------------------------------------------------------------
# cts.tcl
# Partition clock tree with scheduled bank macro clocks
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/buffer_chains.tcl
set_thread_count 4

read_db  $::env(IN_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set port  [$block findBTerm clk_core]

# ---- Register tree ----------------------------------------------------------

# The bank macros' clock pins come off the port net while the register tree
# is built, so that the tree builder does not balance them with the registers
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    $iterm disconnect
    lappend macro_pins $iterm
  }
}

# The kit's fanout limit of 8 holds on clock nets too
clock_tree_synthesis \
  -root_buf                     sg13g2_buf_8 \
  -buf_list                     {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers     100 \
  -apply_ndr                    none

# Everything the tree hangs from the port net is the register tree's root
set port_net       [$port getNet]
set register_roots {}
foreach iterm [$port_net getITerms] {
  lappend register_roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# ---- Macro branch -----------------------------------------------------------

# One buffer of the branch at x, y (um) driven by net input; returns its output net
proc branch_buffer {name x y input} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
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

# The branch is an H from the port: a trunk south to the middle of the bank
# rows, arms to each bank column, then legs to each bank's clock pins. Every
# bank sees the same buffer count and nearly the same wire, so the four land
# together without balancing. Buffers stand at most 200 um apart.
set branch_step 200.0

set banks {}
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend banks [[$iterm getInst] getName] [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set pin_y {}
dict for {bank pins} $banks {
  lappend pin_y [lindex $pins 0 2]
}
set middle_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]

# The mouth under the clock pin has no rows, so the trunk starts at the top
# row below the pin
set port_box [$port getBBox]
set port_x   [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set top_y    0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= [$port_box xMin] && [$box xMax] >= [$port_box xMax]} {
    set top_y [expr {max($top_y, [ord::dbu_to_microns [$box yMin]])}]
  }
}

set root  [branch_buffer clock_macro_root $port_x $top_y $port_net]
set count [expr {int(ceil(($top_y - $middle_y) / $branch_step))}]
set trunk [branch_run clock_macro_trunk $root $port_x $top_y $port_x $middle_y $count]

# Arms and legs take the buffer count of the longest among them
set arm_length 0.0
set leg_length 0.0
dict for {bank pins} $banks {
  set arm_length [expr {max($arm_length, abs([lindex $pins 0 1] - $port_x))}]
  set leg_length [expr {max($leg_length, abs([lindex $pins 0 2] - $middle_y))}]
}
set arm_count [expr {int(ceil($arm_length / $branch_step))}]
set leg_count [expr {int(ceil($leg_length / $branch_step))}]

# Leg buffers stop this far short of the macro's pin edge
set pin_setback 12.0

set arms {}
dict for {bank pins} $banks {
  set column_x [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2}]
  set side     [expr {$column_x < $port_x ? "west" : "east"}]
  if {![dict exists $arms $side]} {
    dict set arms $side [branch_run clock_macro_$side $trunk $port_x $middle_y $column_x $middle_y $arm_count]
  }
  set leg_y [lindex $pins 0 2]
  set leg_y [expr {$leg_y > $middle_y ? $leg_y - $pin_setback : $leg_y + $pin_setback}]
  set leaf  [branch_run clock_[string map {/ _} $bank] [dict get $arms $side] $column_x $middle_y $column_x $leg_y $leg_count]
  foreach pin $pins {
    [lindex $pin 0] connect $leaf
  }
}

detailed_placement

# ---- Schedule ---------------------------------------------------------------

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Offset of the latest macro clock pin against the mean register arrival at
# the slow corner, in ns
proc macro_offset {} {
  lassign [::clock_arrival::measure clk_core] name registers means
  set latest -1.0
  foreach iterm $::macro_pins {
    set pin     [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core slow]
    set latest  [expr {max($latest, $arrival)}]
  }
  return [expr {($latest - [dict get $means slow]) * 1e9}]
}

set target -1.0
set offset [macro_offset]
puts [format "Macro offset before root delay: %7.3f ns" $offset]

# Buffers go in one at a time between the port and the register tree's root
# while each brings the offset nearer its target. The macro branch is left as
# built, since any delay on it would have to be matched on the register side.
set pad_location [list [expr {$port_x + 20}] $top_y]
set pad_count    0
while {$offset > $target} {
  set pad_name clock_register_delay_[incr pad_count]
  insert_buffer -load_pins [get_pins $register_roots] -buffer_cell sg13g2_buf_8 \
    -location $pad_location -buffer_name $pad_name -net_name $pad_name
  detailed_placement
  estimate_parasitics -placement
  set previous $offset
  set offset   [macro_offset]
  puts [format "Root delay %2d: offset %7.3f ns" $pad_count $offset]
  if {abs($offset - $target) > abs($previous - $target)} {
    # remove_buffers strips every buffer when it gets no name
    set pad [get_cells $pad_name*]
    if {[llength $pad] != 1} {
      error "root delay buffer $pad_name not found"
    }
    remove_buffers $pad
    estimate_parasitics -placement
    set offset [macro_offset]
    break
  }
}
puts [format "Macro offset after root delay:  %7.3f ns" $offset]

# ---- Timing repair ----------------------------------------------------------

# Port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

repair_design
repair_timing -setup -skip_last_gasp
remove_buffer_chains

write_db $::env(PRE_HOLD_DB)
repair_timing -hold -hold_margin 0.05

# ---- Detailed placement -----------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT_DB)
