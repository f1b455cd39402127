# chains by location, after the first global placement and again on the legal placement:
# chains 0 to 7 on clk_core, chain 8 on hclk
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
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists members($clock)]} {
    utl::error FLW 930 "scan flop [$inst getName] is clocked by no chain's clock ($clock)"
  }
  lassign [$inst getLocation] x y
  lappend members($clock) [list $inst $x $y [[$inst findITerm CLK] getNet]]
}

# serpentine over bands of a given height, west to east and back
proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc chain_length {items} {
  set length 0
  set previous ""
  foreach item $items {
    lassign $item inst x y
    if {$previous ne ""} {
      lassign $previous - x0 y0
      incr length [expr {abs($x - $x0) + abs($y - $y0)}]
    }
    set previous $item
  }
  return $length
}

# flops behind one clock gate kept together, the gates taken in serpentine order of their centres
proc grouped {items band} {
  set groups [dict create]
  foreach item $items {
    dict lappend groups [lindex $item 3] $item
  }
  set centres {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach item $members {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    set count [llength $members]
    lappend centres [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set order {}
  foreach centre [serpentine $centres $band] {
    lappend order {*}[serpentine [dict get $groups [lindex $centre 0]] $band]
  }
  return $order
}

# the shortest of a few band heights, with and without the clock gates' groups
proc shortest_order {items} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach band_um {10 15 20 30 50 100} {
    set band [expr {$band_um * $dbu}]
    foreach kind {flat grouped} order [list [serpentine $items $band] [grouped $items $band]] {
      set length [chain_length $order]
      if {$best eq "" || $length < $best_length} {
        set best $order
        set best_length $length
        set best_band $band_um
        set best_kind $kind
      }
    }
  }
  utl::info FLW 934 "scan order: $best_kind, bands of $best_band um, [format %.1f [expr {$best_length / double($dbu) / 1000}]] mm"
  set result {}
  foreach item $best {
    lappend result [lindex $item 0]
  }
  return $result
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

# the scan output takes the last flop's output: through the port's own buffer where there is one, else
# directly, with the tie that held it removed
proc drive_port {block port net} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set driver [$old getFirstOutput]
  if {$driver ne "NULL" && [string match *__buf_* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $net
    return
  }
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

# the scan input's net behind the port's own buffer, where there is one; at the second stitch a port whose
# buffer timing repair has turned into an inverter pair is left with only a dangling inverter once the chain
# is taken apart, and gets a new buffer, so that no chain starts at a bare port
proc port_net {block port restitch} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  if {!$restitch} {
    return $net
  }

  foreach iterm $loads {
    set inst [$iterm getInst]
    if {![regexp {__(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }
  }
  if {[llength [$net getITerms]]} {
    return $net
  }

  set name "scan_in_buffer[string map {[ _ ] {}} [regsub {^scan_in} $port {}]]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  utl::info FLW 978 "$port had lost its buffer; $name added"
  return $output
}

# buffers and inverters left driving nothing
proc sweep {block} {
  set removed 0
  set swept 1
  while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
      if {![regexp {__(buf|inv|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
      }
      set output "NULL"
      set input "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        } elseif {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      if {$input ne "NULL" && [llength [$input getBTerms]]} {
        continue
      }
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set swept 1
    }
  }
  return $removed
}

set flops {}
foreach {clock numbers} $chains {
  foreach member $members($clock) {
    lappend flops [lindex $member 0]
  }
}
set stitched 0
foreach inst $flops {
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched} {
  foreach inst $flops {
    [$inst findITerm SCD] disconnect
  }
  utl::info FLW 932 "chains taken apart: [sweep $block] cells that served only them removed"
}

foreach {clock numbers} $chains {
  set order [pair_stages [shortest_order $members($clock)]]
  set count [llength $numbers]
  set total [llength $order]
  set start 0
  set length 0
  foreach number $numbers {
    set index [lsearch $numbers $number]
    set end [expr {($index + 1) * $total / $count}]
    while {$end < $total && [is_first_stage [lindex $order [expr {$end - 1}]]]} {
      incr end
    }
    set chain [lrange $order $start [expr {$end - 1}]]
    set start $end

    set previous [port_net $block "scan_in\[$number\]" $stitched]
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    drive_port $block "scan_out\[$number\]" $previous
    utl::info FLW 931 "chain $number on $clock: [llength $chain] flops"
  }
}
if {$stitched} {
  utl::info FLW 933 "after stitching: [sweep $block] more cells removed"
}
