set failures 0

proc check {text passed} {
  global failures
  puts "[expr {$passed ? "pass" : "FAIL"}] $text"
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc same_box {first second} {
  foreach a $first b $second {
    if {abs($a - $b) > 0.0005} {
      return 0
    }
  }
  return 1
}

proc overlap {first second} {
  lassign $first a0 b0 a1 b1
  lassign $second c0 d0 c1 d1
  return [expr {$a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1}]
}

# a point strictly inside the outline, by counting crossings of the vertical edges to its left
proc inside {x y outline} {
  set crossings 0
  foreach {x0 y0} $outline {x1 y1} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
    if {$x0 == $x1 && $x0 < $x && min($y0, $y1) < $y && max($y0, $y1) > $y} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

# a box within the outline. A notch at a corner of the bounding box holds a corner of any box that reaches into it.
proc within {box outline} {
  lassign $box x0 y0 x1 y1
  foreach {x y} [list [expr {$x0 + 0.001}] [expr {$y0 + 0.001}] [expr {$x1 - 0.001}] [expr {$y0 + 0.001}] \
                     [expr {$x0 + 0.001}] [expr {$y1 - 0.001}] [expr {$x1 - 0.001}] [expr {$y1 - 0.001}]] {
    if {![inside $x $y $outline]} {
      return 0
    }
  }
  return 1
}

# database figures
set channel [open $::env(DATABASE_FIGURES)]
foreach line [split [read $channel] "\n"] {
  switch [lindex $line 0] {
    design - size - outline - met5_obstructions {
      set database([lindex $line 0]) [lrange $line 1 end]
    }
    port {
      lassign $line - name direction layer x0 y0 x1 y1 gates drivers
      set ports($name) [list $direction $layer [list $x0 $y0 $x1 $y1] $gates $drivers]
    }
    supply {
      lassign $line - name use - met4 - met5
      set supplies($name) [list $use $met4 $met5]
    }
  }
}
close $channel
set outline $database(outline)

foreach lef $::env(TECH_LEF) {
  read_lef $lef
}
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $database(design)]
if {$master eq "NULL"} {
  puts "FAIL no macro $database(design) in $::env(LEF)"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# class, and the L's bounding box as size
check "class [$master getType]" [expr {[$master getType] eq "BLOCK"}]
set size [list [um [$master getWidth]] [um [$master getHeight]]]
check "size [join $size { x }] um (database [join $database(size) { x }])" [same_box $size $database(size)]

# each port on its layer and place, supplies on met4 and met5
set names [lmap mterm [$master getMTerms] {$mterm getName}]
check "pins [llength $names] (database [expr {[array size ports] + [array size supplies]}])" \
  [expr {[lsort $names] eq [lsort [concat [array names ports] [array names supplies]]]}]
set misplaced {}
set layers {}
set gate_pins 0
set diffusion_pins 0
set missing_antenna {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [box_um $box]]
    }
  }
  if {[info exists supplies($name)]} {
    lassign $supplies($name) use met4 met5
    set counts [list [llength [lsearch -all -index 0 $boxes met4]] [llength [lsearch -all -index 0 $boxes met5]]]
    set type [string tolower [$mterm getSigType]]
    check "$name $type met4 [lindex $counts 0] met5 [lindex $counts 1] (database $met4 $met5)" \
      [expr {$type eq $use && $counts eq [list $met4 $met5] && [llength $boxes] == $met4 + $met5}]
    set supply_boxes($name) $boxes
    continue
  }
  if {![info exists ports($name)]} {
    continue
  }
  lassign $ports($name) direction layer place gates drivers
  lappend layers $layer
  if {[llength $boxes] != 1 || [lindex $boxes 0 0] ne $layer || ![same_box [lindex $boxes 0 1] $place] \
      || [string tolower [$mterm getIoType]] ne $direction} {
    lappend misplaced $name
  }

  # gate area where the port reaches a gate, diffusion area where a cell drives it
  set gate_area 0.0
  if {[$mterm hasDefaultAntennaModel]} {
    foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
      set gate_area [expr {$gate_area + [lindex $entry 0]}]
    }
  }
  set diffusion_area 0.0
  foreach entry [$mterm getDiffArea] {
    set diffusion_area [expr {$diffusion_area + [lindex $entry 0]}]
  }
  if {$gate_area > 0} {
    incr gate_pins
  }
  if {$diffusion_area > 0} {
    incr diffusion_pins
  }
  if {($gates && $gate_area <= 0) || ($drivers && $diffusion_area <= 0)} {
    lappend missing_antenna $name
  }
}
set placed [expr {[array size ports] - [llength $misplaced]}]
check "signal pins on their layer and place $placed of [array size ports] ([lsort -unique $layers])" \
  [expr {[llength $misplaced] == 0}]
if {[llength $misplaced]} {
  puts "  misplaced: $misplaced"
}
check "antenna entries: gate area on $gate_pins pins, diffusion area on $diffusion_pins,\
  missing on [llength $missing_antenna]" \
  [expr {[llength $missing_antenna] == 0}]
if {[llength $missing_antenna]} {
  puts "  missing: $missing_antenna"
}

# obstructions over the L on li1 to met4, and on met5 over the SRAMs off the supply tracks
set polygon_area 0.0
foreach {x0 y0} $outline {x1 y1} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
  set polygon_area [expr {$polygon_area + ($x0 * $y1 - $x1 * $y0) / 2.0}]
}
set polygon_area [expr {abs($polygon_area)}]
set outside {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set place [box_um $box]
  lappend obstructions($layer) $place
  if {![within $place $outline]} {
    lappend outside "$layer $place"
  }
}
foreach name [array names supplies] {
  foreach box $supply_boxes($name) {
    if {![within [lindex $box 1] $outline]} {
      lappend outside "$name [lindex $box 0] [lindex $box 1]"
    }
  }
}
set layers [lsort [array names obstructions]]
check "obstruction layers $layers" [expr {$layers eq {li1 met1 met2 met3 met4 met5}}]
foreach layer {li1 met1 met2 met3 met4} {
  set area 0.0
  set boxes [expr {[info exists obstructions($layer)] ? $obstructions($layer) : {}}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set overlaps 0
  foreach first $boxes {
    foreach second $boxes {
      if {$first ne $second && [overlap $first $second]} {
        incr overlaps
      }
    }
  }
  check "$layer obstruction [format %.1f $area] um2 in [llength $boxes] boxes (outline [format %.1f $polygon_area])" \
    [expr {abs($area - $polygon_area) < 1.0 && $overlaps == 0}]
}
set crossed 0
foreach box [expr {[info exists obstructions(met5)] ? $obstructions(met5) : {}}] {
  foreach name [array names supplies] {
    foreach strap [lsearch -all -inline -index 0 $supply_boxes($name) met5] {
      if {[overlap $box [lindex $strap 1]]} {
        incr crossed
      }
    }
  }
}
set met5_count [expr {[info exists obstructions(met5)] ? [llength $obstructions(met5)] : 0}]
check "met5 obstructions $met5_count (database $database(met5_obstructions)), on supply straps $crossed" \
  [expr {$met5_count == $database(met5_obstructions) && $crossed == 0}]
check "shapes outside the L [llength $outside]" [expr {[llength $outside] == 0}]
foreach shape [lrange $outside 0 9] {
  puts "  outside: $shape"
}

exit [expr {$failures ? 1 : 0}]
