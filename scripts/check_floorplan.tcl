set failures {}
proc fail {text} {
  global failures
  lappend failures $text
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# settings of the flow
set channel [open $::env(CONFIG)]
set config [read $channel]
close $channel
foreach {name want} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4} {
  if {![regexp -line "^export $name = (\\S+)" $config -> value] || $value ne $want} {
    fail "$name is not $want in $::env(CONFIG)"
  }
}

# outline and utilization over the L; at the floorplan it starts where the outline's derivation puts it
source [file join [file dirname [info script]] .. flow outline.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set points [[$block getDieAreaPolygon] getPoints]
set notch {}
foreach point $points {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch $point
  }
}
if {[llength $points] != 6 || $notch eq ""} {
  fail "the die is not an L: [llength $points] vertices"
  set notch [list [$die xMax] [$die yMax]]
}
lassign $notch notch_x notch_y
set notch_width [expr {[$die xMax] - $notch_x}]
set notch_height [expr {[$die yMax] - $notch_y}]
# release 1.6: the notch keeps its size (it holds the neighbour's buffer) and the die is the outline's polygon
if {abs([um $notch_width] - $outline::notch_width) > 0.001 || abs([um $notch_height] - $outline::notch_height) > 0.001} {
  fail "the notch is [um $notch_width] x [um $notch_height] um, not $outline::notch_width x $outline::notch_height um"
}
set polygon {}
foreach point $points {
  lassign $point x y
  lappend polygon [list [format %.2f [um $x]] [format %.2f [um $y]]]
}
set want_polygon {}
foreach {x y} [outline::die] {
  lappend want_polygon [list [format %.2f $x] [format %.2f $y]]
}
# the same vertices, in whichever order and sense the database keeps them
set same [expr {[lsort $polygon] eq [lsort $want_polygon]}]
if {!$same} {
  fail "the die is ([join $polygon]), not the outline's ([join $want_polygon])"
}
set margin_x [expr {[$core xMin] - [$die xMin]}]
set margin_y [expr {[$core yMin] - [$die yMin]}]
set inner_x [expr {$notch_x - $margin_x}]
set inner_y [expr {$notch_y - $margin_y}]
set core_area [expr {[um [$core dx]] * [um [$core dy]] - [um [expr {[$core xMax] - $inner_x}]] * [um [expr {[$core yMax] - $inner_y}]]}]

proc utilization {block} {
  global core_area dbu
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  return [expr {100.0 * $area / $core_area}]
}
set used [utilization $block]
puts "outline: die [um [$die dx]] x [um [$die dy]] um less a [um $notch_width] x [um $notch_height] um notch; core L [format %.0f $core_area] um2"
puts "utilization over the L: [format %.1f $used]%"
set start [expr {[info exists ::env(START)] && $::env(START)}]
if {$start && abs($used - $outline::start_utilization) > $outline::start_allowance} {
  fail "utilization at the floorplan is [format %.1f $used]%, not $outline::start_utilization% within $outline::start_allowance points"
}
if {$start} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures at the floorplan"
    exit 1
  }
  puts "check_floorplan: outline and starting utilization as planned"
  exit 0
}


# macros: corners, orientation, gaps and the 6.9 um routing cells
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {g_tap_bank\\?\[(\d+)\\?\]} $name -> number]} {
    dict set banks $number $inst
  } elseif {[string match *u_context_bank* $name]} {
    dict set banks 8 $inst
  }
}
if {[dict size $banks] != 9} {
  fail "[dict size $banks] of 9 SRAM banks found"
}
foreach {number inst} $banks {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$number < 4} {
    set want MY
    set leg [expr {[$box xMax] <= $notch_x && [$box yMin] >= $notch_y}]
    set flush [expr {($number % 2 == 1 || [$box xMin] == [$core xMin]) && ($number >= 2 || [$box yMax] == [$core yMax])}]
  } elseif {$number < 8} {
    set want MX
    set leg [expr {[$box xMin] >= $notch_x && [$box yMax] <= $notch_y}]
    set flush [expr {($number >= 6 ? [$box xMax] == [$core xMax] : 1) && ($number % 2 == 0 || [$box yMin] == [$core yMin])}]
  } else {
    set want R180
    set leg [expr {[$box xMax] <= $notch_x && [$box yMax] <= $notch_y}]
    set flush [expr {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]}]
  }
  if {$orient ne $want} {
    fail "bank $number is $orient, not $want"
  }
  if {!$leg} {
    fail "bank $number lies outside its leg"
  }
  if {!$flush} {
    fail "bank $number is not flush with the core's outer edges"
  }
  set rest [expr {fmod([um [$box yMax]], 6.9)}]
  if {$rest < 0.8 || $rest > 1.5} {
    fail "bank $number's top edge lies [format %.2f $rest] um above a 6.9 um routing cell line"
  }
  foreach {other neighbour} $banks {
    if {$other <= $number} {
      continue
    }
    set near [$neighbour getBBox]
    set gap_x [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
    set gap_y [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
    if {max($gap_x, $gap_y) < 60 * $dbu} {
      fail "banks $number and $other are [um [expr {max($gap_x, $gap_y)}]] um apart"
    }
  }
}

# keep-outs: a soft blockage over the open end of each channel between the banks
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
if {[llength $soft] < 4} {
  fail "[llength $soft] soft blockages, not one over each of the four channel mouths"
}
proc covered {x y boxes} {
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
if {[dict size $banks] == 9} {
  set b [lmap number {0 1 2 3 4 5 6 7} {[dict get $banks $number] getBBox}]
  set mouths [list \
    [list [expr {[[lindex $b 1] xMax] - 5 * $dbu}] [expr {([[lindex $b 1] yMin] + [[lindex $b 3] yMax]) / 2}]] \
    [list [expr {([[lindex $b 2] xMax] + [[lindex $b 3] xMin]) / 2}] [expr {[[lindex $b 2] yMin] + 5 * $dbu}]] \
    [list [expr {([[lindex $b 4] xMax] + [[lindex $b 6] xMin]) / 2}] [expr {[[lindex $b 4] yMax] - 5 * $dbu}]] \
    [list [expr {[[lindex $b 5] xMin] + 5 * $dbu}] [expr {([[lindex $b 5] yMax] + [[lindex $b 4] yMin]) / 2}]]]
  foreach mouth $mouths {
    if {![covered {*}$mouth $soft]} {
      fail "no soft blockage over the channel mouth at [um [lindex $mouth 0]] [um [lindex $mouth 1]] um"
    }
  }
}

# pins: channelizer on the notch's inner edges, symbols west, the rest south
set south_block_left [$die xMax]
foreach {number inst} $banks {
  if {$number >= 4 && $number < 8} {
    set south_block_left [expr {min($south_block_left, [[$inst getBBox] xMin])}]
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set west_notch [expr {[$box xMax] == $notch_x && [$box yMin] >= $notch_y}]
  set south_notch [expr {[$box yMax] == $notch_y && [$box xMin] >= $notch_x}]
  set west [expr {[$box xMin] == [$die xMin]}]
  set south [expr {[$box yMin] == [$die yMin]}]
  if {[string match ch_* $name]} {
    set ok [expr {$west_notch || $south_notch}]
    set side "the notch's inner edges"
  } elseif {[string match sym_* $name]} {
    set ok $west
    set side "the west edge"
  } else {
    # the south pins stay west of the south bank block, whose SRAMs would stand between them and the logic
    set ok [expr {$south && [$box xMax] < $south_block_left}]
    set side "the south edge west of the south bank block"
  }
  if {!$ok} {
    fail "port $name is not on $side"
  }
}

# notch pins in the integration notes' order: one every 5 um from 20 um off the notch's corner
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set notch_order [list west [concat ch_valid ch_ready ch_sob ch_eob [bits ch_tag 7]] \
  south [concat [bits ch_i 10] [bits ch_q 10]]]
foreach {edge names} $notch_order {
  set along 20.0
  foreach name $names {
    set box [[lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0] getBox]
    if {$edge eq "west"} {
      set offset [expr {([$box yMin] + [$box yMax]) / 2.0 - $notch_y}]
    } else {
      set offset [expr {([$box xMin] + [$box xMax]) / 2.0 - $notch_x}]
    }
    if {abs($offset / $dbu - $along) > 0.5} {
      fail "port $name lies [um $offset] um along the notch's $edge edge, not $along um"
    }
    set along [expr {$along + 5.0}]
  }
}

# scan: no plain flop left, nine chains within their clock, none ending on a synchronizer's first stage
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
proc is_buffer {inst} {
  return [regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return "NULL"
}
proc scan_loads {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {$depth < 8 && [is_buffer $inst]} {
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}
proc reaches_port {net port {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth >= 8} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [reaches_port [$pin getNet] $port [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# spare flops, their clock on a tie cell, stand on no chain
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__df(xtp|rtp|stp|xbp|rbp|sbp|bb)} $master]} {
    fail "flop [$inst getName] ($master) has no scan twin"
  } elseif {[string match *__sdf* $master]} {
    set clock [[$inst findITerm CLK] getNet]
    set driver [expr {$clock eq "NULL" ? "NULL" : [$clock getFirstOutput]}]
    if {[string match spare_* [$inst getName]] && $driver ne "NULL"
        && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set on_chain 0
foreach number {0 1 2 3 4 5 6 7 8} {
  set want [expr {$number < 8 ? "clk_core" : "hclk"}]
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      break
    }
    set last [lindex $next 0]
    incr length
    if {$length > $scan_flops} {
      fail "chain $number loops"
      break
    }
    set clock [clock_root [[$last findITerm CLK] getNet]]
    if {$clock ne $want} {
      fail "chain $number holds [$last getName] on [expr {$clock eq "" ? "no clock" : $clock}]"
    }
    set net [[$last findITerm Q] getNet]
  }
  if {[llength $next] > 1} {
    fail "chain $number forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
  }
  if {$last eq "" || ![reaches_port $net "scan_out\[$number\]"]} {
    fail "chain $number does not reach scan_out\[$number\]"
  } elseif {[regexp {\.stage1(\$.*)?$} [$last getName]]} {
    fail "chain $number ends on the synchronizer stage [$last getName]"
  }
  incr on_chain $length
  puts "chain $number on $want: $length flops"
}
if {$on_chain != $scan_flops} {
  fail "$on_chain of $scan_flops scan flops are on a chain"
}
puts "chain spares: $spare_flops spare flops with their clock tied low, on no chain"

# scan_en drives only scan enables, directly or through buffers and inverters of its own
set tree [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set enables 0
set diodes 0
while {[llength $tree]} {
  set net [lindex $tree 0]
  set tree [lrange $tree 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCE"} {
      incr enables
    } elseif {[is_buffer $inst]} {
      incr buffers
      # antenna repair can leave a load buffer whose output drives nothing
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree [$output getNet]
        }
      }
    } elseif {[string match *__diode_* [[$inst getMaster] getName]]} {
      # an antenna diode of the router's repair: a load, no logic
      incr diodes
    } else {
      fail "scan_en reaches [$inst getName]/$pin"
    }
  }
}
puts "scan_en: $enables scan enables behind $buffers buffers and inverters, $diodes antenna diodes"

# layers: pins up to met4, met5 only on the supplies over the SRAMs
set met5 [[ord::get_db_tech] findLayer met5]
set top [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        fail "pin [$bterm getName] lies above met4"
      }
    }
  }
}
set reach [expr {61 * $dbu}]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5} {
        continue
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        fail "[$net getName] has met5"
        continue
      }
      set over 0
      foreach {number inst} $banks {
        set bank [$inst getBBox]
        if {[$box yMin] >= [$bank yMin] && [$box yMax] <= [$bank yMax] && [$box xMin] >= [$bank xMin] - $reach && [$box xMax] <= [$bank xMax] + $reach} {
          set over 1
        }
        foreach {other neighbour} $banks {
          set near [$neighbour getBBox]
          if {[$box yMin] >= [$bank yMin] && [$box yMax] <= [$bank yMax] && [$near yMin] == [$bank yMin] && [$box xMin] >= min([$bank xMin], [$near xMin]) - $reach && [$box xMax] <= max([$bank xMax], [$near xMax]) + $reach} {
            set over 1
          }
        }
      }
      if {!$over} {
        fail "met5 of [$net getName] at [um [$box xMin]] [um [$box yMin]] um lies beyond the SRAMs"
      }
    }
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: outline, utilization, keep-outs, pins, macros, chains and layers as planned"
