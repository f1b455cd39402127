# chains by location after the first global placement: chains 0 to 7 on clk_core, chain 8 on hclk
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains {clk_core {0 1 2 3 4 5 6 7} hclk {8}}

# the clock port behind a register, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master] || [string match *dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

foreach {clock numbers} $chains {
  set members($clock) {}
}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists members($clock)]} {
    utl::error FLW 930 "scan flop [$inst getName] is clocked by no chain's clock ($clock)"
  }
  lassign [$inst getLocation] x y
  lappend members($clock) [list $inst $x $y]
}

# serpentine over bands 100 um tall, west to east and back
set band [expr {100 * $dbu}]
proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# a synchronizer's first stage is followed by its own second stage, so that no chain ends on it
proc pair_stages {order} {
  set second {}
  foreach inst $order {
    if {[regexp {^(.*)\.stage2(\$.*)?$} [$inst getName] -> prefix]} {
      dict set second $prefix $inst
    }
  }
  set moved {}
  foreach inst $order {
    if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix] && [dict exists $second $prefix]} {
      dict set moved [dict get $second $prefix] $inst
    }
  }
  set result {}
  foreach inst $order {
    if {[dict exists $moved $inst]} {
      continue
    }
    lappend result $inst
    foreach {follower leader} $moved {
      if {$leader eq $inst} {
        lappend result $follower
      }
    }
  }
  return $result
}

proc is_first_stage {inst} {
  return [regexp {\.stage1(\$.*)?$} [$inst getName]]
}

# the scan output leaves its tie and takes the last flop's output
proc drive_port {block port net} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  for {set depth 0} {$depth < 2 && $old ne "NULL"} {incr depth} {
    if {[llength [$old getITerms]] > 1 || [llength [$old getBTerms]]} {
      break
    }
    set driver [$old getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $input
  }
}

foreach {clock numbers} $chains {
  set order [pair_stages [serpentine $members($clock) $band]]
  set count [llength $numbers]
  set total [llength $order]
  set start 0
  foreach number $numbers {
    set index [lsearch $numbers $number]
    set end [expr {($index + 1) * $total / $count}]
    while {$end < $total && [is_first_stage [lindex $order [expr {$end - 1}]]]} {
      incr end
    }
    set chain [lrange $order $start [expr {$end - 1}]]
    set start $end

    set previous [[$block findBTerm "scan_in\[$number\]"] getNet]
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    drive_port $block "scan_out\[$number\]" $previous
    utl::info FLW 931 "chain $number on $clock: [llength $chain] flops"
  }
}
