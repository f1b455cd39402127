source [file join [file dirname [info script]] .. flow spare_cells.tcl]
set failures 0
proc fail {message} {
  global failures
  puts "spare_report: FAIL $message"
  incr failures
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bound 150.0
set out $::env(REPORT_DIR)
file mkdir $out

# spares that an ECO has taken into the logic, one instance name a line
set used {}
set eco_layout 0
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set eco_layout 1
  set channel [open $::env(USED_SPARES)]
  while {[gets $channel line] >= 0} {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    set name [lindex $line 0]
    if {![string match $::spare_prefix* $name] || [$block findInst $name] eq "NULL"} {
      fail "the used-spare list names $name, which is no spare in the layout"
    }
    dict set used $name 1
  }
  close $channel
}

# spares by group
dict for {role master} $::spare_cells {
  set group_master($role) $master
}
set spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::spare_prefix* $name]} {
    continue
  }
  incr spares
  if {![regexp "^$::spare_prefix\(g\\d+)_(\\w+)\$" $name -> group role] || ![info exists group_master($role)]} {
    fail "$name has a spare's prefix but no group and role"
    continue
  }
  if {[[$inst getMaster] getName] ne $group_master($role)} {
    fail "$name is a [[$inst getMaster] getName], not a $group_master($role)"
  }
  dict lappend members $group $inst
}
if {$spares == 0} {
  fail "the layout holds no spare cells"
  exit 1
}

# every spare pin: its group's tie, open, or a used spare's
set tie_nets {}
dict for {group insts} $members {
  foreach inst $insts {
    if {[string match *_tie [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set tie_nets $group [[$iterm getNet] getName] 1
        }
      }
    }
  }
}
set channel [open $out/pins.txt w]
puts $channel "instance pin net state"
dict for {group insts} $members {
  set whole [expr {[llength $insts] == [dict size $::spare_cells]}]
  foreach inst $insts {
    set name [$inst getName]
    set is_used [dict exists $used $name]
    if {$is_used} {
      set whole 0
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net_name -
        set state open
      } elseif {[dict exists $tie_nets $group [$net getName]]} {
        set net_name [$net getName]
        set state tie
      } elseif {$is_used} {
        set net_name [$net getName]
        set state used
      } else {
        set net_name [$net getName]
        set state logic
        set whole 0
        fail "$name/$pin is on $net_name, which is neither its tie nor open, and $name is on no used-spare list"
      }
      puts $channel "$name $pin $net_name $state"
    }
  }
  dict set whole_groups $group $whole
}
close $channel

# regions: beside an SRAM (its channels), the south strip, else the elbow or a leg by the notch's corner
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set notch_x 0
set notch_y 0
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
proc region {x y} {
  global macros notch_x notch_y dbu
  foreach box $macros {
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    if {hypot($dx, $dy) <= 70 * $dbu} {
      return bank_channel
    }
  }
  if {$y < 150 * $dbu} {
    return south_strip
  }
  if {$y >= $notch_y} {
    return west_leg
  }
  if {$x >= $notch_x} {
    return south_leg
  }
  return elbow
}

# groups: cells, place and extent
set channel [open $out/groups.txt w]
puts $channel "group state region x_um y_um width_um cells"
set whole_boxes {}
foreach group [lsort -dictionary [dict keys $members]] {
  set insts [dict get $members $group]
  set box [[lindex $insts 0] getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set right [$box xMax]
  set top [$box yMax]
  set cells {}
  foreach inst $insts {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
    lassign [$inst getLocation] x y
    lappend cells "[regsub {^spare_g\d+_} [$inst getName] ""]:[regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""]@[format %.2f,%.2f [expr {$x / $dbu}] [expr {$y / $dbu}]]"
  }
  set state [expr {[dict get $whole_groups $group] ? "whole" : "used"}]
  if {$state eq "whole"} {
    lappend whole_boxes [list $group $left $bottom $right $top]
  }
  set place [region [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
  dict incr regions $place
  puts $channel [format "%s %s %s %.1f %.1f %.1f %s" $group $state $place [expr {($left + $right) / 2 / $dbu}] \
    [expr {($bottom + $top) / 2 / $dbu}] [expr {($right - $left) / $dbu}] [join $cells " "]]
}
close $channel
if {![llength $whole_boxes]} {
  fail "no spare group is whole"
  exit 1
}

# distance from each logic cell's centre to the far corner of its nearest whole group
set channel [open $out/distances.txt w]
puts $channel "instance x_um y_um distance_um group"
set logic 0
set total 0.0
set worst 0.0
set worst_cell ""
set beyond 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![$master isCore] || [regexp {__(tap|fill|decap|diode)} [$master getName]]} {
    continue
  }
  if {[string match $::spare_prefix* $name] && ![dict exists $used $name]} {
    continue
  }
  # the antenna repair's load cells drive nothing, so they carry no logic
  set drives 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set drives 1
    }
  }
  if {!$drives} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach group $whole_boxes {
    lassign $group name_group left bottom right top
    set distance [expr {hypot(max(abs($x - $left), abs($x - $right)), max(abs($y - $bottom), abs($y - $top)))}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set nearest_group $name_group
    }
  }
  set nearest [expr {$nearest / $dbu}]
  puts $channel [format "%s %.1f %.1f %.1f %s" $name [expr {$x / $dbu}] [expr {$y / $dbu}] $nearest $nearest_group]
  incr logic
  set total [expr {$total + $nearest}]
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell $name
  }
  if {$nearest > $bound} {
    incr beyond
  }
}
close $channel

set used_count [dict size $used]
puts "spare_report: groups by region: [join [lmap {place count} $regions {string cat $place " " $count}] {, }]"
puts [format "spare_report: %d groups (%d whole), %d spare cells, %d used" [dict size $members] [llength $whole_boxes] \
  $spares $used_count]
puts [format "spare_report: %d logic cells, nearest whole group %.1f um on average, %.1f um at worst (%s)" \
  $logic [expr {$total / $logic}] $worst $worst_cell]
if {$beyond} {
  if {$eco_layout} {
    puts "spare_report: $beyond logic cells lie beyond $bound um of a whole group; the bound holds for the base layout"
  } else {
    fail "$beyond logic cells lie beyond $bound um of a whole group, the furthest $worst_cell at [format %.1f $worst] um"
  }
}
if {$failures} {
  puts "spare_report: FAIL, $failures [expr {$failures == 1 ? "fault" : "faults"}]"
  exit 1
}
puts "spare_report: PASS"
