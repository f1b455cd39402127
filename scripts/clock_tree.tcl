set kit $::env(KIT)
set corner $::env(CORNER)
set report $::env(REPORT)
set clock_name clk_core
if {[info exists ::env(CLOCK)]} {
  set clock_name $::env(CLOCK)
}
set ::clock_tree_built 1

proc kit_list {kit name} {
  set channel [open $kit/$name.list]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

# one corner a session, as sign-off times it
set views {ss {slow max ss_100C_1v60} tt {typical nom tt_025C_1v80} ff {fast min ff_n40C_1v95}}
if {![dict exists $views $corner]} {
  error "clock_tree: corner $corner is none of [dict keys $views]"
}
lassign [dict get $views $corner] view rules signoff_name
define_corners $corner
foreach lib [concat [kit_list $kit cells_$view] [kit_list $kit design_lib]] {
  read_liberty -corner $corner $lib
}
read_db $::env(DATABASE)
read_sdc constraints/cma_eq.sdc

# sign-off's parasitics, the placement estimate for an unrouted tree, or the kit's extraction
if {[info exists ::env(SIGNOFF_PARASITICS)]} {
  read_spef -corner $corner $::env(SIGNOFF_PARASITICS)/$signoff_name.spef
} elseif {[info exists ::env(PLACED)] && $::env(PLACED)} {
  source flow/layer_rc.tcl
  estimate_parasitics -placement
} else {
  set extract_corners [list $corner $rules]
  source flow/extract.tcl
}
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]

# arrival of the edge that the port's rising edge makes, without derates: these are symmetric, so the
# midpoint of early and late
proc arrival {pin inverted} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  set minimum [get_property $pin arrival_min_$edge]
  set maximum [get_property $pin arrival_max_$edge]
  if {![string is double -strict $minimum] || ![string is double -strict $maximum] || abs($maximum) > 1e6} {
    error "clock_tree: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($minimum + $maximum) / 2}]
}

proc loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc drive {cell} {
  if {[regexp {_(\d+)$} $cell -> strength]} {
    return $strength
  }
  return 0
}

# walk the tree from the port; each node is a buffer, inverter or gate with its parent and level
set port [get_ports -quiet $clock_name]
if {$port eq ""} {
  error "clock_tree: no port $clock_name"
}
set root_arrival [arrival $port 0]
set nodes {}
set sinks {}
set others {}
set queue [list [list $port "" 0 "" 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item driver parent level gate inverted
  foreach pin [loads $driver] {
    set instance [get_cells -of_objects $pin]
    set name [get_full_name $instance]
    set cell [get_property $instance ref_name]
    set library_cell [get_lib_cells -of_objects $instance]
    set is_gate [llength [get_pins -quiet -of_objects $instance -filter "lib_pin_name == GCLK"]]
    if {$is_gate || [get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      set output [get_pins -of_objects $instance -filter "direction == output"]
      set fanout [llength [loads $output]]
      set location [[sta::sta_to_db_inst $instance] getLocation]
      set output_inverted [expr {$inverted ^ [get_property $library_cell is_inverter]}]
      dict set nodes $name [dict create cell $cell parent $parent level [expr {$level + 1}] gate $gate \
        is_gate $is_gate input [arrival $pin $inverted] output [arrival $output $output_inverted] fanout $fanout \
        x [expr {[lindex $location 0] / $dbu}] y [expr {[lindex $location 1] / $dbu}]]
      set below_gate $gate
      if {$is_gate} {
        set below_gate $name
      }
      lappend queue [list $output $name [expr {$level + 1}] $below_gate $output_inverted]
    } elseif {[[[sta::sta_to_db_inst $instance] getMaster] isSequential] || [[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      if {$inverted} {
        error "clock_tree: [get_full_name $pin] is clocked on the falling edge of $clock_name"
      }
      lappend sinks [list [get_full_name $pin] $parent $level $gate [arrival $pin 0]]
    } else {
      lappend others [list [get_full_name $pin] $cell $parent]
    }
  }
}
if {![llength $sinks]} {
  error "clock_tree: $clock_name reaches no register clock pin at $corner"
}

# sinks and ungated sinks below each node
set children {}
dict for {name node} $nodes {
  dict lappend children [dict get $node parent] $name
  dict set nodes $name sinks 0
  dict set nodes $name ungated 0
  dict set nodes $name latest -1e30
  dict set nodes $name deepest 0
}
foreach sink $sinks {
  lassign $sink pin parent level gate time
  for {set node $parent} {$node ne ""} {set node [dict get $nodes $node parent]} {
    dict set nodes $node sinks [expr {[dict get $nodes $node sinks] + 1}]
    if {$gate eq ""} {
      dict set nodes $node ungated [expr {[dict get $nodes $node ungated] + 1}]
    }
    dict set nodes $node latest [expr {max([dict get $nodes $node latest], $time)}]
    dict set nodes $node deepest [expr {max([dict get $nodes $node deepest], $level)}]
  }
}

proc path_to {nodes node} {
  set path {}
  for {} {$node ne ""} {set node [dict get $nodes $node parent]} {
    set path [linsert $path 0 $node]
  }
  return $path
}

proc range {values} {
  set pattern [expr {[string is integer -strict [lindex $values 0]] ? "%d to %d" : "%.3f to %.3f"}]
  return [format $pattern [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set channel [open $report w]
proc out {line} {
  upvar channel channel
  puts $channel $line
}

# summary
set buffers 0
set inverters 0
set gates 0
set depth 0
dict for {name node} $nodes {
  if {[dict get $node is_gate]} {
    incr gates
  } elseif {[string match *inv* [dict get $node cell]]} {
    incr inverters
  } else {
    incr buffers
  }
  set depth [expr {max($depth, [dict get $node level])}]
}
set gated_times {}
set ungated_times {}
foreach sink $sinks {
  if {[lindex $sink 3] eq ""} {
    lappend ungated_times [lindex $sink 4]
  } else {
    lappend gated_times [lindex $sink 4]
  }
}
set times [lmap sink $sinks { lindex $sink 4 }]
set line [format "clock_tree %s corner %s sinks %d gated_sinks %d buffers %d inverters %d gates %d levels %d earliest %.4f latest %.4f skew %.4f others %d" \
  $clock_name $corner [llength $sinks] [llength $gated_times] $buffers $inverters $gates $depth \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
  [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $others]]
puts $line
out $line
out "port $clock_name arrival [format %.3f $root_arrival]"
out "ungated sinks [llength $ungated_times]: [range $ungated_times] ns"
if {[llength $gated_times]} {
  out "gated sinks [llength $gated_times]: [range $gated_times] ns"
}
foreach other $others {
  out "other load [lindex $other 0] ([lindex $other 1]) below [lindex $other 2]"
}

# levels: cells by type and their output arrival
out ""
out "level  cell  count  output_arrival_ns  gated_region"
set by_level {}
dict for {name node} $nodes {
  set region [expr {[dict get $node gate] eq "" ? "ungated" : "behind_gate"}]
  dict lappend by_level [list [dict get $node level] [dict get $node cell] $region] [dict get $node output]
}
foreach key [lsort -command {apply {{a b} {
  set order [expr {[lindex $a 0] - [lindex $b 0]}]
  if {$order == 0} { set order [string compare [lrange $a 1 end] [lrange $b 1 end]] }
  return $order
}}} [dict keys $by_level]] {
  lassign $key level cell region
  set values [dict get $by_level $key]
  out [format "%-5d  %-28s  %5d  %s  %s" $level $cell [llength $values] [range $values] $region]
}
set by_sink_level {}
foreach sink $sinks {
  dict lappend by_sink_level [lindex $sink 2] [lindex $sink 4]
}
out ""
out "sinks by number of cells from the port"
foreach level [lsort -integer [dict keys $by_sink_level]] {
  set values [dict get $by_sink_level $level]
  out [format "cells %-3d  sinks %5d  arrival %s" $level [llength $values] [range $values]]
}

# gates: where each gated branch parts from the ungated tree, and what lies between
out ""
out "gate  cell  level  parts_at  parts_level  parts_arrival  feed_cells  feed_delay  clk_arrival  gclk_arrival  gate_delay  sinks  cells_behind  latest_sink"
set gate_feeds {}
dict for {name node} $nodes {
  if {![dict get $node is_gate]} {
    continue
  }
  set feed 0
  set part [dict get $node parent]
  while {$part ne "" && [dict get $nodes $part ungated] == 0} {
    incr feed
    set part [dict get $nodes $part parent]
  }
  if {$part eq ""} {
    set part_name $clock_name
    set part_level 0
    set part_time $root_arrival
  } else {
    set part_name $part
    set part_level [dict get $nodes $part level]
    set part_time [dict get $nodes $part output]
  }
  set feed_delay [expr {[dict get $node input] - $part_time}]
  dict set nodes $name feed $feed
  set behind [expr {[dict get $node deepest] - [dict get $node level]}]
  lappend gate_feeds [list $name $feed $feed_delay $part_level $behind]
  out [format "%s  %s  %d  %s  %d  %.3f  %d  %.3f  %.3f  %.3f  %.3f  %d  %d  %.3f" $name [dict get $node cell] \
    [dict get $node level] $part_name $part_level $part_time $feed $feed_delay [dict get $node input] \
    [dict get $node output] [expr {[dict get $node output] - [dict get $node input]}] [dict get $node sinks] \
    $behind [dict get $node latest]]
}
if {[llength $gate_feeds]} {
  set feeds [lmap item $gate_feeds { lindex $item 1 }]
  set delays [lmap item $gate_feeds { lindex $item 2 }]
  set levels [lmap item $gate_feeds { lindex $item 3 }]
  set behind [lmap item $gate_feeds { lindex $item 4 }]
  out "gates [llength $gate_feeds]: parting level [range $levels], feed cells [range $feeds], feed delay [range $delays] ns, cells behind [range $behind]"
  foreach count [lsort -integer -unique $behind] {
    out "gates with $count cells behind: [llength [lsearch -all -exact $behind $count]]"
  }
}

# the latest sinks and the path to the latest one
set ordered [lsort -real -decreasing -index 4 $sinks]
out ""
out "latest sinks"
foreach sink [lrange $ordered 0 19] {
  lassign $sink pin parent level gate time
  out [format "%.3f  %s  cells %d  gate %s" $time $pin $level [expr {$gate eq "" ? "none" : $gate}]]
}
foreach {title sink} [list "path to the latest sink" [lindex $ordered 0] "path to the earliest sink" [lindex $ordered end]] {
  out ""
  out "$title [lindex $sink 0]"
  out "level  cell  instance  fanout  x_um  y_um  input_ns  output_ns  stage_ns"
  foreach name [path_to $nodes [lindex $sink 1]] {
    set node [dict get $nodes $name]
    out [format "%-5d  %-28s  %s  %d  %.1f  %.1f  %.3f  %.3f  %.3f" [dict get $node level] [dict get $node cell] $name \
      [dict get $node fanout] [dict get $node x] [dict get $node y] [dict get $node input] [dict get $node output] \
      [expr {[dict get $node output] - [dict get $node input]}]]
  }
  out [format "sink   %.3f" [lindex $sink 4]]
}

# balancing: chains of single-fanout buffers, and weak cells on them
set chains {}
dict for {name node} $nodes {
  if {[dict get $node is_gate] || [dict get $node fanout] != 1} {
    continue
  }
  set parent [dict get $node parent]
  if {$parent ne "" && ![dict get $nodes $parent is_gate] && [dict get $nodes $parent fanout] == 1} {
    continue
  }
  # the head of a chain: follow single loads down to the last single-fanout buffer
  set chain [list $name]
  set tail $name
  while 1 {
    set next ""
    if {[dict exists $children $tail]} {
      set next [lindex [dict get $children $tail] 0]
    }
    if {$next eq "" || [dict get $nodes $next is_gate] || [dict get $nodes $next fanout] != 1} {
      break
    }
    lappend chain $next
    set tail $next
  }
  set feeds_gate [expr {$next ne "" && [dict get $nodes $next is_gate]}]
  lappend chains [list $chain $tail $next $feeds_gate]
}
out ""
out "single-fanout chains: head  length  cells  level  x_um  y_um  delay_ns  position"
set chain_cells {}
set positions {}
foreach item $chains {
  lassign $item chain tail next feeds_gate
  set head [lindex $chain 0]
  set delay [expr {[dict get $nodes $tail output] - [dict get $nodes $head input]}]
  set gate [dict get $nodes $head gate]
  if {$gate ne ""} {
    set position "behind gate $gate"
    set kind behind_gate
  } elseif {$feeds_gate} {
    set position "ahead of gate $next"
    set kind ahead_of_gate
  } elseif {[dict get $nodes $tail ungated] == 0} {
    set position "ahead of gates only, [dict get $nodes $tail sinks] sinks"
    set kind ahead_of_gate
  } else {
    set position "ungated branch, [dict get $nodes $tail sinks] sinks"
    set kind ungated
  }
  set cells [lmap name $chain { regsub {^sky130_fd_sc_hd__} [dict get $nodes $name cell] "" }]
  foreach name $chain {
    set cell [dict get $nodes $name cell]
    dict lappend chain_cells [list $kind $cell] [expr {[dict get $nodes $name output] - [dict get $nodes $name input]}]
  }
  dict lappend positions $kind $delay
  out [format "%s  %d  %s  %d  %.1f  %.1f  %.3f  %s" $head [llength $chain] [join $cells ,] [dict get $nodes $head level] \
    [dict get $nodes $head x] [dict get $nodes $head y] $delay $position]
}
out ""
out "single-fanout buffers by position and cell: count  weak  total_stage_ns"
foreach key [lsort [dict keys $chain_cells]] {
  lassign $key kind cell
  set stages [dict get $chain_cells $key]
  set weak [expr {[drive $cell] <= 2 || [regexp {dly} $cell]}]
  out [format "%-14s  %-28s  %5d  %s  %.3f" $kind $cell [llength $stages] [expr {$weak ? "weak" : "-"}] \
    [tcl::mathfunc::double [::tcl::mathop::+ 0 {*}$stages]]]
}
dict for {kind delays} $positions {
  out [format "chains %s: %d, delay %s ns, sum %.3f ns" $kind [llength $delays] [range $delays] [::tcl::mathop::+ 0 {*}$delays]]
}
close $channel
