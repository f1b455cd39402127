# typical for the clock-pin slew limit, ss for the tree's arrivals, ff for hold
define_corners typical slow fast
foreach {corner view} {typical typical slow slow fast fast} {
  foreach lib [split [string trim [exec cat $::env(KIT)/cells_$view.list $::env(KIT)/design_lib.list]] "\n"] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
source flow/layer_rc.tcl

source flow/spare_cells.tcl
spare_tie_padding
source flow/clock_trim.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
remove_fillers

# only new and resized cells move: the rest is locked for each round's legalization
proc eco_lock {} {
  set ::eco_fixed {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_fixed [$inst getName]
    }
  }
}

# by name, since a round may remove decoupling cells
proc eco_unlock {} {
  foreach name $::eco_fixed {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# clock pins over the slew limit at typical: their leaf driver becomes the strongest clock buffer
proc clock_slew_repair {} {
  set resized {}
  foreach pin [all_registers -clock_pins] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $::env(CLOCK_SLEW)} {
      continue
    }
    if {[typical_slew $pin] <= $::env(CLOCK_SLEW)} {
      continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    set name [get_full_name $driver]
    if {$name ni $resized && [get_property $driver ref_name] ne $::env(CLOCK_CELL)} {
      replace_cell $name $::env(CLOCK_CELL)
      [$::block findInst $name] setPlacementStatus PLACED
      lappend resized $name
    }
  }
  utl::info FLW 960 "clock drivers resized: [llength $resized]"
  puts [join $resized "\n"]
  return $resized
}

# where the legalizer put each new or resized cell, against where it was asked to go
proc eco_moves {requested} {
  set far 0.0
  dict for {name location} $requested {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign $location want_x want_y
    set moved [expr {(abs($x - $want_x) + abs($y - $want_y)) / double($::dbu)}]
    if {$moved > $::env(ECO_REACH)} {
      puts [format "moved %s %s %.1f um" $name [[$inst getMaster] getName] $moved]
    }
    set far [expr {max($far, $moved)}]
  }
  return $far
}

# the routed layout's whitespace is held by decoupling cells, so each new or resized cell takes the room of
# the nearest ones in its own and the two rows on each side, within ECO_REACH um, and lands beside where it
# was asked; a cell with no decoupling cell in reach is left to the legalizer
proc eco_make_room {} {
  set reach [expr {$::env(ECO_REACH) * $::dbu}]
  set rows [dict create]
  set movable {}
  foreach inst [$::block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      lappend movable $inst
    } elseif {[string match *__decap_* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend rows $y [list $x $inst]
    }
  }
  set site [[lindex [$::block getRows] 0] getSite]
  set row_height [$site getHeight]
  set removed 0
  set width 0
  foreach inst $movable {
    lassign [$inst getLocation] x y
    set need [expr {[[$inst getMaster] getWidth] + 4 * [$site getWidth]}]
    set near {}
    for {set row -2} {$row <= 2} {incr row} {
      set row_y [expr {$y + $row * $row_height}]
      if {![dict exists $rows $row_y]} {
        continue
      }
      foreach item [dict get $rows $row_y] {
        lassign $item decap_x decap
        set distance [expr {abs($decap_x - $x) + abs($row_y - $y)}]
        if {$distance <= $reach} {
          lappend near [list $distance $decap_x $row_y $decap]
        }
      }
    }
    set freed 0
    foreach item [lsort -integer -index 0 $near] {
      lassign $item distance decap_x row_y decap
      if {$freed >= $need} {
        break
      }
      set kept {}
      foreach entry [dict get $rows $row_y] {
        if {[lindex $entry 1] ne $decap} {
          lappend kept $entry
        }
      }
      dict set rows $row_y $kept
      set freed [expr {$freed + [[$decap getMaster] getWidth]}]
      incr width [[$decap getMaster] getWidth]
      odb::dbInst_destroy $decap
      incr removed
    }
  }
  utl::info FLW 985 [format "decoupling cells removed for room: %d, %.1f um of row" $removed [expr {$width / double($::dbu)}]]
}

# rounds: extract, trim, legalize, route the changed nets; a round without changes is the last
set extract_corners {typical nom slow max fast min}
for {set round 1} {$round <= $::env(TRIM_ROUNDS) + 1} {incr round} {
  eco_lock
  global_route -start_incremental
  source flow/extract.tcl
  set changed {}
  if {$round == 1} {
    set changed [clock_slew_repair]
  }
  if {$round <= $::env(TRIM_ROUNDS)} {
    lappend changed {*}[trim_round $round]
  } else {
    trim_tree $::env(TRIM_CLOCK)
    lassign [trim_range [trim_all_sinks]] early late
    utl::info FLW 983 [format "%s at ss after %d rounds: %.4f to %.4f, skew %.4f" $::env(TRIM_CLOCK) $::env(TRIM_ROUNDS) \
      $early $late [expr {$late - $early}]]
  }
  # a round without changes is routed too, since a delay cell tried and taken out again leaves its nets to route
  set requested [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set requested [$inst getName] [$inst getLocation]
    }
  }
  eco_make_room
  detailed_placement
  utl::info FLW 984 [format "round %d: %d cells legalized, farthest %.1f um from where asked" $round [dict size $requested] [eco_moves $requested]]
  eco_unlock
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1
  if {![llength $changed]} {
    break
  }
}

# fill and supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas
write_db $::env(OUTPUT)
