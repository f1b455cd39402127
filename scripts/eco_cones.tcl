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

# registers of the database by name, taken before the eco adds any
proc eco::index_registers {} {
  variable registers
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[sequential [[$inst getMaster] getName]]} {
      lappend registers [string map {\\ ""} [$inst getName]] $inst
    }
  }
  return $registers
}

proc eco::instance {pattern} {
  variable registers
  set found {}
  foreach {name inst} $registers {
    if {[string match $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc eco::q_net {pattern} {
  return [[[instance $pattern] findITerm Q] getNet]
}

proc eco::gate {cell_master name connections place} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$cell_master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation [expr {int([lindex $place 0])}] [expr {int([lindex $place 1])}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc eco::new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# the telemetry change: the new registers and their cones from the resynthesized netlist, then the
# fourth global word in the read path; the layout and the logical reference netlist both come from
# here, so that they carry the same logic; returns the created instances and the read data nets
# that lost their register
proc eco::telemetry {netlist scan_twin} {
  set block [ord::get_db_block]
  read_netlist $netlist
  set changed {u_core.u_context.access_read_data*}
  set cells [new_cells $changed]
  utl::info FLW 970 "eco: [llength $cells] cells from the resynthesized netlist"
  index_registers

  set counter_names {}
  foreach count {full_scale_count short_count} {
    for {set bit 0} {$bit < 16} {incr bit} {
      dict lappend counter_names $count [lsearch -inline -glob $cells "u_core.u_context.$count\\\[$bit\\\]*"]
    }
  }
  set positions [positions $cells $changed {}]
  set created [build $cells $positions $changed $scan_twin]

  # 1.0 loads zero into the read data for word 3, so the word is OR-ed in there, beside the read
  # registers; a buffer beside each counter flop drives the way there
  set address {}
  set address_places {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend address [q_net "u_bridge_core.access_address\\\[$bit\\\]*"]
    lappend address_places [center [instance "u_bridge_core.access_address\\\[$bit\\\]*"]]
  }
  set decode_place [mean $address_places]
  set upper_zero [new_net eco_read_upper_zero]
  set lower_zero [new_net eco_read_lower_zero]
  set word_ones [new_net eco_read_word_ones]
  set idle [new_net eco_read_idle]
  set select [new_net eco_read_select]
  lappend created [gate nor4_1 eco_read_upper_nor [list A [lindex $address 9] B [lindex $address 8] C [lindex $address 7] D [lindex $address 6] Y $upper_zero] $decode_place]
  lappend created [gate nor4_1 eco_read_lower_nor [list A [lindex $address 5] B [lindex $address 4] C [lindex $address 3] D [lindex $address 2] Y $lower_zero] $decode_place]
  lappend created [gate and4_1 eco_read_word_and [list A [lindex $address 11] B [lindex $address 10] C [lindex $address 1] D [lindex $address 0] X $word_ones] $decode_place]
  lappend created [gate nor4b_1 eco_read_idle_nor [list A [q_net {u_core.u_init.busy$*}] B [q_net {u_bridge_core.access_valid$*}] C [q_net {u_bridge_core.access_write$*}] D_N [q_net {u_core.u_context.pending$*}] Y $idle] $decode_place]
  lappend created [gate and4_1 eco_read_select_and [list A $upper_zero B $lower_zero C $word_ones D $idle X $select] $decode_place]

  set touched {}
  foreach {count offset} {full_scale_count 0 short_count 16} {
    for {set bit 0} {$bit < 16} {incr bit} {
      set read [instance "u_core.u_context.access_read_data\\\[[expr {$bit + $offset}]\\\]*"]
      set data [$read findITerm D]
      set old_data [$data getNet]
      set new_data [new_net "eco_read_data_[expr {$bit + $offset}]"]
      $data disconnect
      $data connect $new_data
      set counter [$block findInst [lindex [dict get $counter_names $count] $bit]]
      set count_q [[$counter findITerm Q] getNet]
      set count_far [new_net "eco_read_count_[expr {$bit + $offset}]"]
      lappend created [gate buf_2 "eco_read_buffer_[expr {$bit + $offset}]" [list A $count_q X $count_far] [center $counter]]
      lappend created [gate a21o_1 "eco_read_or_[expr {$bit + $offset}]" [list A1 $select A2 $count_far B1 $old_data X $new_data] [center $read]]
      lappend touched $old_data
    }
  }
  return [list $created $touched]
}
