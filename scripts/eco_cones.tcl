# procs of the functional eco: the new registers of a resynthesized netlist and their fan-in cones,
# copied into the routed database where they meet the old logic

namespace eval eco {
  variable master
  variable pins
  variable driver
  variable loads
  variable ports
  variable anchor
}

# cells of a flat structural netlist: master, pin connections, drivers and loads of each net
proc eco::read_netlist {path} {
  variable master
  variable pins
  variable driver
  variable loads
  variable ports
  array unset master
  array unset pins
  array unset driver
  array unset loads
  set ports {}
  set db [ord::get_db]
  set channel [open $path]
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);} $line -> direction range names]} {
      foreach name [split $names ","] {
        set name [string trim $name]
        if {$range eq ""} {
          lappend ports $name
        } else {
          regexp {\[(\d+):(\d+)\]} $range -> high low
          for {set bit $low} {$bit <= $high} {incr bit} {
            lappend ports "$name\[$bit\]"
          }
        }
      }
    } elseif {[regexp {^\s*(sky130_\S+)\s+\\?(\S+)\s*\($} $line -> cell_master name]} {
      set cell $name
      set master($cell) $cell_master
      set pins($cell) {}
    } elseif {$cell ne "" && [regexp {^\s*\.(\w+)\((.*)\),?$} $line -> port value]} {
      set value [string trim $value]
      if {[string index $value 0] eq "\{"} {
        set nets [split [string trim $value "{} "] ","]
        set bit [llength $nets]
        set connections {}
        foreach net $nets {
          incr bit -1
          lappend connections "$port\[$bit\]" $net
        }
      } else {
        set connections [list $port $value]
      }
      foreach {pin net} $connections {
        set net [string trimleft [string trim $net] "\\"]
        lappend pins($cell) $pin $net
        set mterm [[$db findMaster $master($cell)] findMTerm $pin]
        if {[$mterm getIoType] eq "OUTPUT"} {
          set driver($net) [list $cell $pin]
        } else {
          lappend loads($net) [list $cell $pin]
        }
      }
    } elseif {[regexp {^\s*\);} $line]} {
      set cell ""
    }
  }
  close $channel

  # taken before any new cell is created
  variable anchor
  array unset anchor
  set block [ord::get_db_block]
  foreach cell [array names master] {
    if {![regexp {^_\d+_$} $cell] && [$block findInst $cell] ne "NULL"} {
      set anchor($cell) 1
    }
  }
}

proc eco::sequential {cell_master} {
  return [regexp {__(df|sdf|dl|sdl|edf)} $cell_master]
}

# a cell of the netlist that stands in the database under its own name: registers, clock gates, macros
proc eco::old_anchor {cell} {
  variable anchor
  return [info exists anchor($cell)]
}

proc eco::changed {cell changed_patterns} {
  foreach pattern $changed_patterns {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# how a net of the netlist meets the database: driven by an old cell, loading old cells, a port, or new
proc eco::classify {net changed_patterns} {
  variable driver
  variable loads
  variable ports
  variable master
  if {[info exists driver($net)]} {
    lassign $driver($net) cell pin
    if {[old_anchor $cell]} {
      return [list driven $cell $pin]
    }
  }
  set siblings {}
  if {[info exists loads($net)]} {
    foreach load $loads($net) {
      lassign $load cell pin
      if {[old_anchor $cell] && !([changed $cell $changed_patterns] && $pin eq "D")} {
        lappend siblings $load
      }
    }
  }
  if {[llength $siblings] > 0} {
    return [list siblings $siblings]
  }
  if {$net in $ports} {
    return [list port $net]
  }
  if {![info exists driver($net)]} {
    error "eco: net $net has no driver"
  }
  return [list new]
}

# new registers, and every gate between them and the old logic
proc eco::new_cells {changed_patterns} {
  variable master
  variable pins
  variable driver
  set block [ord::get_db_block]
  set db [ord::get_db]
  set queue {}
  foreach cell [array names master] {
    if {([sequential $master($cell)] || [[$db findMaster $master($cell)] isBlock]) && ![old_anchor $cell]} {
      lappend queue $cell
    }
  }
  set cells {}
  array set seen {}
  while {[llength $queue] > 0} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists seen($cell)]} {
      continue
    }
    set seen($cell) 1
    lappend cells $cell
    foreach {pin net} $pins($cell) {
      set mterm [[$db findMaster $master($cell)] findMTerm $pin]
      if {[$mterm getIoType] eq "OUTPUT"} {
        continue
      }
      if {[lindex [classify $net $changed_patterns] 0] eq "new"} {
        lappend queue [lindex $driver($net) 0]
      }
    }
  }
  return $cells
}

proc eco::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco::mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# places for the new cells: each the mean of what it connects to, old cells fixed; registers follow
# their inputs alone, so that detectors stay beside their source and counters beside their logic, and
# clock gates follow their registers; nets of many old loads (clock, reset, scan enable) do not pull
proc eco::positions {cells changed_patterns attract} {
  variable master
  variable pins
  variable driver
  variable loads
  set block [ord::get_db_block]
  set db [ord::get_db]
  array set member {}
  foreach cell $cells {
    set member($cell) 1
  }
  array set fixed {}
  array set neighbours {}
  foreach cell $cells {
    set neighbours($cell) {}
    foreach {pin net} $pins($cell) {
      if {$pin in {CLK RESET_B SET_B SCE SCD}} {
        continue
      }
      set output [expr {[[[$db findMaster $master($cell)] findMTerm $pin] getIoType] eq "OUTPUT"}]
      set gate [regexp {dlclkp} $master($cell)]
      if {$gate != $output && [sequential $master($cell)]} {
        continue
      }
      set kind [classify $net $changed_patterns]
      switch [lindex $kind 0] {
        driven {
          lappend neighbours($cell) [list fixed [center [$block findInst [lindex $kind 1]]]]
        }
        siblings {
          set siblings [lindex $kind 1]
          if {[llength $siblings] <= 8} {
            set points {}
            foreach sibling $siblings {
              lappend points [center [$block findInst [lindex $sibling 0]]]
            }
            lappend neighbours($cell) [list fixed [mean $points]]
          }
        }
        new {
          set others {}
          if {[info exists driver($net)]} {
            lappend others [lindex $driver($net) 0]
          }
          if {[info exists loads($net)]} {
            foreach load $loads($net) {
              lappend others [lindex $load 0]
            }
          }
          foreach other $others {
            if {$other ne $cell && [info exists member($other)]} {
              lappend neighbours($cell) [list cell $other]
            }
          }
        }
      }
    }
    if {[dict exists $attract $cell]} {
      lappend neighbours($cell) [list fixed [dict get $attract $cell]]
    }
  }
  set points {}
  foreach cell $cells {
    foreach neighbour $neighbours($cell) {
      if {[lindex $neighbour 0] eq "fixed"} {
        lappend points [lindex $neighbour 1]
      }
    }
  }
  set start [mean $points]
  array set position {}
  foreach cell $cells {
    set position($cell) $start
  }
  for {set pass 0} {$pass < 200} {incr pass} {
    foreach cell $cells {
      set points {}
      foreach neighbour $neighbours($cell) {
        lassign $neighbour kind value
        if {$kind eq "fixed"} {
          lappend points $value
        } else {
          lappend points $position($value)
        }
      }
      if {[llength $points] > 0} {
        set position($cell) [mean $points]
      }
    }
  }
  return [array get position]
}

# the database net for a netlist net, seen from a load at a place: an old driver's net, else the
# net of the nearest old load of the same signal, else the port's
proc eco::database_net {net place changed_patterns new_nets} {
  set block [ord::get_db_block]
  set kind [classify $net $changed_patterns]
  switch [lindex $kind 0] {
    driven {
      lassign $kind - cell pin
      return [[[$block findInst $cell] findITerm $pin] getNet]
    }
    siblings {
      set best ""
      set best_distance 0
      foreach sibling [lindex $kind 1] {
        lassign $sibling cell pin
        lassign [center [$block findInst $cell]] x y
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $sibling
          set best_distance $distance
        }
      }
      lassign $best cell pin
      return [[[$block findInst $cell] findITerm $pin] getNet]
    }
    port {
      return [[$block findBTerm $net] getNet]
    }
    new {
      return [dict get $new_nets $net]
    }
  }
}

proc eco::database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# the new cells and nets in the database, registers under their own names and as scan flops,
# placed where the estimate puts them; returns the created instances
proc eco::build {cells positions changed_patterns scan_twin} {
  variable master
  variable pins
  variable driver
  set block [ord::get_db_block]
  set db [ord::get_db]
  set new_nets {}
  foreach cell $cells {
    foreach {pin net} $pins($cell) {
      if {[info exists driver($net)] && [lindex $driver($net) 0] eq $cell && ![dict exists $new_nets $net]} {
        set name [database_name $net]
        if {[regexp {^_\d+_$} $net] || [$block findNet $name] ne "NULL"} {
          set name "eco_net$net"
        }
        dict set new_nets $net [odb::dbNet_create $block $name]
      }
    }
  }
  set created {}
  foreach cell $cells {
    set cell_master $master($cell)
    if {[dict exists $scan_twin $cell_master]} {
      set cell_master [dict get $scan_twin $cell_master]
    }
    set name [database_name $cell]
    if {[regexp {^_\d+_$} $cell]} {
      set name "eco_cell$cell"
    }
    set inst [odb::dbInst_create $block [$db findMaster $cell_master] $name]
    set place [dict get $positions $cell]
    foreach {pin net} $pins($cell) {
      [$inst findITerm $pin] connect [database_net $net $place $changed_patterns $new_nets]
    }
    $inst setLocation [expr {int([lindex $place 0])}] [expr {int([lindex $place 1])}]
    $inst setPlacementStatus PLACED
    lappend created $inst
  }
  return $created
}
