# -----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with its partitions
# -----------------------------------------------------------------------------

# One corner and one mode a session: with several corners loaded, clock
# latencies mix them
set corner     $::env(CORNER)
set mode       $::env(MODE)
set clock_name clk_core
set failures   {}

# ---- Limits -----------------------------------------------------------------

set bank_plan           -1.000
set buffer_plan         -2.000
set offset_tolerance     0.200
set spread_limit         0.800
set insertion_limit      5.100
set unannotated_limit   10
set hold_share_limit    10.0
set path_count           5

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL: $reason"
}

# Nothing after a missing or unreadable input can be judged
proc stop {reason} {
  puts "FAIL: $reason"
  puts "FLAT FAIL"
  exit 1
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# ---- Inputs -----------------------------------------------------------------

set inputs [list LIBS_[string toupper $corner] PARTITION_NETLIST TOP_NETLIST PARTITION_SPEF SDC_FILE]
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  lappend inputs TOP_SPEF
}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  foreach path $::env($name) {
    if {![file readable $path]} {
      stop "$name: $path can't be read"
    }
  }
}
set top_annotated [expr {"TOP_SPEF" in $inputs}]

sta::set_thread_count 4
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}

# ---- Netlists ---------------------------------------------------------------

# The partition is linked as a module from its own netlist, never as its
# Liberty view, so that its registers and clock tree are timed flat
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design -no_black_boxes cabrera_hist} linked] || !$linked} {
  stop "cabrera_hist does not link: a module or cell is missing"
}

set partitions {}
foreach instance [get_cells -quiet -filter "ref_name == hist_quad"] {
  lappend partitions [get_full_name $instance]
}
set partitions [lsort -dictionary $partitions]
if {![llength $partitions]} {
  stop "the top instantiates no hist_quad"
}

# A cell that no Liberty describes and that is not a module stays unlinked
set unlinked 0
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
    incr unlinked
    if {$unlinked <= 5} {
      puts "unlinked: [get_full_name $instance] ([get_property $instance ref_name])"
    }
  }
}
if {$unlinked} {
  stop "$unlinked instances have no Liberty cell"
}

# ---- Parasitics -------------------------------------------------------------

if {$top_annotated} {
  read_spef $::env(TOP_SPEF)
}
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

# A driver without loads (dummy clock loads, the macros' unused port A
# outputs) has nothing to annotate. A net that a partition drives to its own
# loads must be annotated by the partition's parasitics. A net that crosses
# the partition's edge is stitched whole only once the top's are read too.
proc level_of {name} {
  foreach partition $::partitions {
    if {[string match $partition/* $name]} {
      return $partition
    }
  }
  return top
}

proc in_partition {name} {
  return [expr {[level_of $name] ne "top"}]
}

proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [$pin net] eq "NULL"} {
    return 0
  }
  return [expr {[llength [get_pins -of_objects [$pin net]]] > 1}]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create partition 0 top 0]
set section     ""
set driver      ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
  } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
    if {$section eq "whole" && [loaded $driver]} {
      dict incr unannotated [expr {[in_partition $driver] ? "partition" : "top"}]
    }
  } elseif {[regexp {^  (\S.*)$} $line -> load]} {
    dict incr unannotated [expr {[in_partition $driver] && [in_partition $load] ? "partition" : "top"}]
  }
}

puts "Flat timing of cabrera_hist, $mode mode, $corner corner"
puts "Partitions: $partitions"
puts "Partition parasitics: $::env(PARTITION_SPEF)"
if {$top_annotated} {
  puts "Top parasitics: $::env(TOP_SPEF)"
} else {
  puts "Top parasitics: none, top wires not annotated"
}
puts "Unannotated nets or loads: driven in a partition [dict get $unannotated partition], at the top [dict get $unannotated top]"
if {[dict get $unannotated partition] > $unannotated_limit} {
  fail "[dict get $unannotated partition] partition nets or loads without parasitics"
}
if {$top_annotated && [dict get $unannotated top] > $unannotated_limit} {
  fail "[dict get $unannotated top] top nets or loads without parasitics"
}

# ---- Constraints ------------------------------------------------------------

# The SDC measures its port budgets from the tree's mean register arrival,
# which needs propagated clocks from the start
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ---- Clock arrivals ---------------------------------------------------------

# Macros are clocked on scheduled branches of their own, so they join
# neither the register mean nor the spread
set macros      [get_cells -quiet -hierarchical -filter "is_memory == 1"]
set macro_cells {}
foreach macro $macros {
  lappend macro_cells [get_property $macro ref_name]
}
set macro_cells [lsort -unique $macro_cells]
set latencies [::clock_arrival::latencies $macro_cells]
if {![dict exists $latencies $clock_name]} {
  stop "$clock_name reaches no register"
}

# Arrivals are the midpoint of early and late, as the port budgets use, and
# the insertion delay is the latest late arrival
proc late_arrival {vertex} {
  set latest ""
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    if {[lindex $key 0] eq $::clock_name} {
      set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
    }
  }
  return $latest
}

set arrivals       {}
set level_times    {}
set insertion      0.0
set first_register {}
set last_register  {}
dict for {pin by_corner} [dict get $latencies $clock_name] {
  set arrival [lindex [dict values $by_corner] 0]
  lappend arrivals $arrival
  set name [get_full_name $pin]
  if {![llength $first_register] || $arrival < [lindex $first_register 0]} {
    set first_register [list $arrival $name]
  }
  if {![llength $last_register] || $arrival > [lindex $last_register 0]} {
    set last_register [list $arrival $name]
  }
  dict lappend level_times [level_of $name] $arrival
  set late [late_arrival [lindex [$pin vertices] 0]]
  if {$late ne ""} {
    set insertion [expr {max($insertion, $late)}]
  }
}
set mean   [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]

# A register that no clock reaches is left out of every figure above
set clocked 0
dict for {clock pins} $latencies {
  incr clocked [dict size $pins]
}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] ni $macro_cells} {
    incr unclocked
  }
}
set unclocked [expr {$unclocked - $clocked}]

# Scheduled groups: each partition's bank macros and the top's line buffers.
# The macros' test clocks are tied off, so a macro is judged by the clock
# pins that a clock reaches, and every macro must have as many as the most.
set groups       {}
set macro_clocks {}
foreach macro $macros {
  set macro_name [get_full_name $macro]
  set level      [level_of $macro_name]
  set group      [expr {$level eq "top" ? "top line buffers" : "$level banks"}]
  dict set macro_clocks $macro_name 0
  foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
    set vertex [lindex [$pin vertices] 0]
    set found  [::clock_arrival::at_vertex $vertex rise]
    if {![dict size $found]} {
      continue
    }
    dict incr macro_clocks $macro_name
    if {![dict exists $found $clock_name]} {
      fail "[get_full_name $pin] is clocked by [dict keys $found], not $clock_name"
      continue
    }
    dict lappend groups $group [lindex [dict values [dict get $found $clock_name]] 0]
    set insertion [expr {max($insertion, [late_arrival $vertex])}]
  }
}
set most [tcl::mathfunc::max 0 {*}[dict values $macro_clocks]]
dict for {macro_name count} $macro_clocks {
  if {$count < $most} {
    fail "$macro_name: a clock reaches $count of its $most clock pins"
  }
}

# ---- Clock table ------------------------------------------------------------

proc row {item planned value within} {
  puts [format "%-30s %10s %10s  %s" $item $planned $value $within]
}

proc judge {pass reason} {
  if {!$pass} {
    fail $reason
  }
  return [expr {$pass ? "yes" : "no"}]
}

puts ""
puts "Clock $clock_name at the clock pins, ns"
row item planned value within
row "registers" - [llength $arrivals] -
row "mean register arrival" - [ns $mean] -
foreach level [concat top $partitions] {
  if {![dict exists $level_times $level]} {
    row "mean at $level" - none [judge 0 "$clock_name reaches no register in $level"]
    continue
  }
  set times [dict get $level_times $level]
  row "mean at $level" - [ns [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] "[llength $times] registers"
}
row "register spread" [format "<= %.3f" $spread_limit] [ns $spread] \
  [judge [expr {$spread * 1e9 <= $spread_limit}] "register spread [ns $spread] ns"]
row "earliest register" - [ns [lindex $first_register 0]] [lindex $first_register 1]
row "latest register" - [ns [lindex $last_register 0]] [lindex $last_register 1]
row "insertion delay" [format "<= %.3f" $insertion_limit] [ns $insertion] \
  [judge [expr {$insertion * 1e9 <= $insertion_limit}] "insertion delay [ns $insertion] ns"]
row "unclocked registers" 0 $unclocked \
  [judge [expr {$unclocked == 0}] "$unclocked registers have no clock"]

# A group's offset is its latest clock pin against the mean arrival at its
# own level's registers. The plan binds at the slow corner, and the earliest
# pin is held to it as well.
foreach group [lsort -dictionary [dict keys $groups]] {
  set times    [dict get $groups $group]
  set level    [lindex $group 0]
  if {$level eq "top"} {
    set offset_plan $buffer_plan
  } else {
    set offset_plan $bank_plan
  }
  if {![dict exists $level_times $level]} {
    fail "$group: no register at its level"
    continue
  }
  set level_arrivals [dict get $level_times $level]
  set level_mean     [expr {[tcl::mathop::+ {*}$level_arrivals] / [llength $level_arrivals]}]
  set latest   [expr {[tcl::mathfunc::max {*}$times] - $level_mean}]
  set earliest [expr {[tcl::mathfunc::min {*}$times] - $level_mean}]
  set within   -
  if {$corner eq "slow"} {
    set pass   [expr {abs($latest * 1e9 - $offset_plan) <= $offset_tolerance &&
                      abs($earliest * 1e9 - $offset_plan) <= $offset_tolerance}]
    set within [judge $pass "$group offset [ns $earliest] to [ns $latest] ns"]
  }
  row "offset, $group" [format %.3f $offset_plan] [ns $latest] "$within, earliest [ns $earliest], [llength $times] pins"
}
if {![dict size $groups]} {
  fail "no scheduled macro clock pin found"
}

# The SDC's reference pin should sit at the register mean
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  if {$clock eq $clock_name} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set time  [lindex [dict values [dict get $found $clock_name]] 0]
    puts "Port budget reference $label, [ns [expr {$time - $mean}]] ns from the mean"
  }
}

# ---- Hold buffers -----------------------------------------------------------

proc hold_line {label count hold_area cell_area {note ""}} {
  if {$cell_area <= 0.0} {
    fail "no standard-cell area found$label"
    return
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  puts [format "Hold buffers%s: %d, %.0f of %.0f um2 of standard cells, %.2f%% (limit %.1f%%)%s" \
    $label $count $hold_area $cell_area $share $::hold_share_limit $note]
  if {$share >= $::hold_share_limit} {
    fail [format "hold buffers take %.2f%% of standard-cell area%s" $share $label]
  }
}

# Hold repair names its buffers hold<N>, at both levels. Their share is of
# the standard-cell area over the hierarchy, each partition counted as placed.
set cell_area  0.0
set hold_area  0.0
set hold_count 0
foreach level [concat top $partitions] {
  set level_cells($level) 0.0
  set level_holds($level) 0.0
  set level_count($level) 0
}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf] || [get_property $instance is_memory]} {
    continue
  }
  set level [level_of [get_full_name $instance]]
  set area  [get_property [$instance liberty_cell] area]
  set cell_area [expr {$cell_area + $area}]
  set level_cells($level) [expr {$level_cells($level) + $area}]
  # The top's netlist is flat, with the hierarchy in its escaped names
  if {[regexp {^hold[0-9]+$} [lindex [split [get_name $instance] /] end]]} {
    set hold_area [expr {$hold_area + $area}]
    set level_holds($level) [expr {$level_holds($level) + $area}]
    incr hold_count
    incr level_count($level)
  }
}

# Every partition instance is linked from the one netlist, so the first
# instance gives the partition level's figure
set partition [lindex $partitions 0]
puts ""
hold_line "" $hold_count $hold_area $cell_area
hold_line " at top" $level_count(top) $level_holds(top) $level_cells(top)
hold_line " in the partition" $level_count($partition) $level_holds($partition) $level_cells($partition) \
  ", $partition for each of [llength $partitions] instances"

# ---- Paths ------------------------------------------------------------------

set classes {"inside a partition" "top to partition" "partition to top" "partition to partition" "top to top" ports}

# Each endpoint counts once, in the class of its worst path
proc path_class {start end} {
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return "ports"
  }
  set from top
  set to   top
  foreach partition $::partitions {
    if {[string match $partition/* [get_full_name $start]]} {
      set from $partition
    }
    if {[string match $partition/* [get_full_name $end]]} {
      set to $partition
    }
  }
  if {$from eq "top"} {
    return [expr {$to eq "top" ? "top to top" : "top to partition"}]
  }
  if {$to eq "top"} {
    return "partition to top"
  }
  return [expr {$from eq $to ? "inside a partition" : "partition to partition"}]
}

proc summary_row {name ends} {
  set failing 0
  set total   0.0
  foreach end $ends {
    set slack [lindex $end 0]
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  set worst -
  if {[llength $ends]} {
    set worst [format %.3f [lindex $ends 0 0]]
  }
  puts [format "%-24s %9d %8d %9s %10.3f" $name [llength $ends] $failing $worst $total]
}

proc worst_rows {name ends} {
  foreach end [lrange $ends 0 [expr {$::path_count - 1}]] {
    lassign $end slack start finish class
    puts [format "%-24s %9.3f  %s -> %s (%s)" $name $slack $start $finish $class]
  }
}

foreach side {max min} {
  set check    [expr {$side eq "max" ? "Setup" : "Hold"}]
  set all      {}
  set by_group {}
  set by_class {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    foreach end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start  [get_property $end startpoint]
      set finish [get_property $end endpoint]
      set class  [path_class $start $finish]
      set row    [list [get_property $end slack] [get_full_name $start] [get_full_name $finish] $class]
      lappend all $row
      dict lappend by_group $group $row
      dict lappend by_class $class $row
    }
  }
  set all   [lsort -real -index 0 $all]
  set worst [expr {[llength $all] ? [lindex $all 0 0] : 0.0}]

  puts ""
  puts "$check, $mode mode, $corner corner, ns"
  puts [format "%-24s %9s %8s %9s %10s" group endpoints failing worst total]
  dict for {group ends} $by_group {
    summary_row $group [lsort -real -index 0 $ends]
  }
  summary_row "all groups" $all
  puts ""
  puts [format "%-24s %9s %8s %9s %10s" class endpoints failing worst total]
  foreach class $classes {
    set ends {}
    if {[dict exists $by_class $class]} {
      set ends [lsort -real -index 0 [dict get $by_class $class]]
    }
    summary_row $class $ends
  }
  puts ""
  puts "Worst $path_count paths by group"
  dict for {group ends} $by_group {
    worst_rows $group [lsort -real -index 0 $ends]
  }
  puts ""
  puts "Worst $path_count paths by class"
  foreach class $classes {
    if {[dict exists $by_class $class]} {
      worst_rows $class [lsort -real -index 0 [dict get $by_class $class]]
    }
  }
  if {$worst < 0} {
    fail [format "%s slack %.3f ns" [string tolower $check] $worst]
  }
}

# ---- Verdict ----------------------------------------------------------------

puts ""
set note ""
if {!$top_annotated} {
  set note " (not a sign-off figure: top wires not annotated)"
}
if {[llength $failures]} {
  puts "FLAT FAIL$note"
  exit 1
}
puts "FLAT PASS$note"
exit 0
