source [file join [file dirname [info script]] .. flow spare_cells.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master isCore] && ![regexp {__(tap|fill|decap|diode)} [$master getName]]
                && ![string match $::spare_prefix* [$inst getName]]}]
}

# the spare group nearest to the centre of the logic
proc central_group {block} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[is_logic $inst]} {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set x0 [expr {$sum_x / $count}]
  set y0 [expr {$sum_y / $count}]
  set best ""
  foreach inst [$block getInsts] {
    if {[string match $::spare_prefix*_tie [$inst getName]]} {
      lassign [centre $inst] x y
      set distance [expr {hypot($x - $x0, $y - $y0)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [regsub {_tie$} [$inst getName] ""]
        set best_distance $distance
      }
    }
  }
  return $best
}

set fault $::env(FAULT)
set group [central_group $block]
if {$fault eq "group"} {
  # a whole group taken out, its tie net with it; dont_touch would stop the removal
  set tie_net [$block findNet ${group}_low]
  $tie_net setDoNotTouch 0
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match ${group}_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  odb::dbNet_destroy $tie_net
  puts "spare_faults: $group taken out, $removed cells"
} elseif {$fault eq "pin"} {
  # one input of the group's NAND moved from its tie onto the output net of the nearest logic cell
  set spare [$block findInst ${group}_nand2]
  lassign [centre $spare] x0 y0
  set best ""
  foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lassign [centre $inst] x y
        set distance [expr {hypot($x - $x0, $y - $y0)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [$iterm getNet]
          set best_distance $distance
        }
      }
    }
  }
  # the router refuses to rewire a dont_touch cell or net
  $spare setDoNotTouch 0
  [$block findNet ${group}_low] setDoNotTouch 0
  set iterm [$spare findITerm A]
  $iterm disconnect
  $iterm connect $best
  puts "spare_faults: [$spare getName]/A moved onto [$best getName]"
  set channel [open $::env(USED_LIST) w]
  puts $channel "[$spare getName] fault copy"
  close $channel
} else {
  utl::error FLW 975 "FAULT is group or pin, not $fault"
}
write_db $::env(OUTPUT)
