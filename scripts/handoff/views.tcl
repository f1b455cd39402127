set handoff $::env(HANDOFF)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
file mkdir $handoff/work

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc rect {box} {
  lassign $box x0 y0 x1 y1
  return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# netlists
write_verilog $handoff/$design.v
write_verilog -include_pwr_gnd $handoff/$design.pg.v

# outline as rectangles, slab by slab between the polygon's vertex heights
set outline [[$block getDieAreaPolygon] getPoints]
set heights [lsort -integer -unique [lmap point $outline {lindex $point 1}]]
set edges {}
foreach start $outline end [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  lassign $start x0 y0
  lassign $end x1 y1
  if {$x0 == $x1} {
    lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
  }
}
set slabs {}
foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
  set crossings {}
  foreach edge $edges {
    lassign $edge x low high
    if {$low <= $bottom && $high >= $top} {
      lappend crossings $x
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend slabs [list $left $bottom $right $top]
  }
}

# block met5 straps on the chip grid's tracks over the SRAMs
set met5 [[ord::get_db_tech] findLayer met5]
set spacing [$met5 getSpacing]
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $met5} {
        lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# met5 over each SRAM, as wide as the straps that cross it, less those straps' tracks and spacing
set bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set tracks {}
  foreach strap [concat $straps(VDD) $straps(VSS)] {
    lassign $strap x0 y0 x1 y1
    if {$y0 >= [$box yMin] && $y1 <= [$box yMax] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      set left [expr {min($left, $x0)}]
      set right [expr {max($right, $x1)}]
      lappend tracks [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]]
    }
  }
  set bottom [$box yMin]
  foreach track [lsort -integer -index 0 $tracks] {
    lassign $track low high
    if {$low > $bottom} {
      lappend bands [list $bottom $low $left $right]
    }
    set bottom [expr {max($bottom, $high)}]
  }
  if {[$box yMax] > $bottom} {
    lappend bands [list $bottom [$box yMax] $left $right]
  }
}

# bands at one height join across the SRAMs of a row
set areas {}
foreach band [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $bands]]] {
  lassign $band y0 y1 x0 x1
  lassign [lindex $areas end] area_x0 area_y0 area_x1 area_y1
  if {[llength $areas] && $area_y0 == $y0 && $area_y1 == $y1 && $x0 <= $area_x1} {
    lset areas end 2 [expr {max($area_x1, $x1)}]
  } else {
    lappend areas [list $x0 $y0 $x1 $y1]
  }
}

# the router's abstract keeps the pins' antenna data, but it obstructs the whole bounding box on all layers and
# leaves the met5 straps out of the supply pins. Its obstructions are replaced by the L and the SRAMs' met5 bands,
# and the straps join the supply pins. The notch stays open, because the channelizer's buffer sits there and
# reaches the ch_* pins from it.
write_abstract_lef -bloat_occupied_layers $handoff/work/abstract.lef
set channel [open $handoff/work/abstract.lef]
set lines [split [read $channel] "\n"]
close $channel

set pin ""
set skip 0
set lef {}
foreach line $lines {
  regexp {^  PIN (\S+)} $line -> pin
  if {$line eq "  END $pin"} {
    set pin ""
  }
  if {$skip} {
    if {$line eq "  END"} {
      set skip 0
    }
    continue
  }
  if {$line eq "  OBS"} {
    lappend lef "  OBS"
    foreach layer {li1 met1 met2 met3 met4} {
      lappend lef "    LAYER $layer ;"
      foreach slab $slabs {
        lappend lef "      [rect $slab]"
      }
    }
    lappend lef "    LAYER met5 ;"
    foreach area $areas {
      lappend lef "      [rect $area]"
    }
    lappend lef "  END"
    set skip 1
    continue
  }
  if {$pin in {VDD VSS} && $line eq "    END"} {
    lappend lef "      LAYER met5 ;"
    foreach strap $straps($pin) {
      lappend lef "        [rect $strap]"
    }
  }
  lappend lef $line
}
set channel [open $handoff/$design.lef w]
puts -nonewline $channel [join $lef "\n"]
close $channel

# database figures that the read-backs compare with
set channel [open $handoff/work/database.txt w]
puts $channel "design $design"
puts $channel "size [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]]"
puts $channel "outline [join [lmap point $outline {list [um [lindex $point 0]] [um [lindex $point 1]]}]]"
set signal_pins 0
set supply_pins 0
foreach inst [$block getInsts] {
  incr masters([[$inst getMaster] getName])
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getNet] getSigType] in {POWER GROUND}} {
      incr supply_pins
    } else {
      incr signal_pins
    }
  }
}
puts $channel "instances [llength [$block getInsts]]"
puts $channel "nets [llength [$block getNets]]"
puts $channel "signal_pins $signal_pins"
puts $channel "supply_pins $supply_pins"
foreach master [lsort [array names masters]] {
  puts $channel "master $master $masters($master)"
}
puts $channel "met5_obstructions [llength $areas]"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    set boxes 0
    foreach bpin [$bterm getBPins] {
      incr boxes [llength [$bpin getBoxes]]
    }
    set name [$bterm getName]
    puts $channel "supply $name [string tolower [$net getSigType]] met4 $boxes met5 [llength $straps($name)]"
    continue
  }
  set gates 0
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr gates
    } elseif {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  set direction [string tolower [$bterm getIoType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set place "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      puts $channel "port [$bterm getName] $direction [[$box getTechLayer] getName] $place $gates $drivers"
    }
  }
}
close $channel
