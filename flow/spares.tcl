source [file join [file dirname [info script]] spare_cells.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# hooks run inside a procedure, so what the procedures below share is global
set ::spare_rows [$block getRows]
set site_width [[[lindex $::spare_rows 0] getSite] getWidth]
set ::spare_site_width $site_width
set ::spare_row_height [[[lindex $::spare_rows 0] getSite] getHeight]

# a group's row length: its cells and the tie cell's padding
set group_width [expr {2 * $site_width}]
foreach {role master_name} $::spare_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "spare master $master_name is not in the libraries"
  }
  incr group_width [$master getWidth]
}
set ::spare_group_width $group_width

# logic cells by centre, binned on the grid
set pitch [expr {170.0 * $dbu}]
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [regexp {__(tap|fill|decap|diode)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend logic [list $x $y]
  set square [expr {int(($x - $origin_x) / $pitch)}],[expr {int(($y - $origin_y) / $pitch)}]
  incr occupancy($square)
}

# pins count as logic for reach, because repair later draws buffers toward them
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the row span nearest to a point that holds a whole group and overlaps no other group
proc nearest_span {x y} {
  upvar #0 spare_rows rows spare_group_width group_width spare_site_width site_width spare_row_height row_height \
    spare_groups groups
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $group_width} {
      continue
    }
    set left [expr {max([$box xMin], min([$box xMax] - $group_width, round($x - $group_width / 2.0)))}]
    set left [expr {[$box xMin] + ($left - [$box xMin]) / $site_width * $site_width}]
    set bottom [$box yMin]
    set distance [expr {hypot($left + $group_width / 2.0 - $x, $bottom + $row_height / 2.0 - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    set free 1
    foreach group $groups {
      lassign $group - other_left other_bottom
      if {abs($other_bottom - $bottom) < 2 * $row_height && $left < $other_left + $group_width + 4 * $site_width
          && $other_left < $left + $group_width + 4 * $site_width} {
        set free 0
        break
      }
    }
    if {$free} {
      set best [list $left $bottom [$row getOrient]]
      set best_distance $distance
    }
  }
  return $best
}

# distance from a point to the far corner of a group, so that the whole group lies within it
proc group_distance {x y group} {
  upvar #0 spare_group_width group_width spare_row_height row_height
  lassign $group - left bottom
  set dx [expr {max(abs($x - $left), abs($x - $left - $group_width))}]
  set dy [expr {max(abs($y - $bottom), abs($y - $bottom - $row_height))}]
  return [expr {hypot($dx, $dy)}]
}

# groups at the centres of squares that hold logic
set ::spare_groups {}
set threshold $::env(SPARE_MIN_CELLS)
foreach square [lsort -dictionary [array names occupancy]] {
  if {$occupancy($square) < $threshold} {
    continue
  }
  lassign [split $square ,] column row
  set span [nearest_span [expr {$origin_x + ($column + 0.5) * $pitch}] [expr {$origin_y + ($row + 0.5) * $pitch}]]
  if {$span ne ""} {
    lappend ::spare_groups [list grid {*}$span]
  }
}
set grid_groups [llength $::spare_groups]

# further groups, one at a time, in the square with the most logic beyond the reach; planned 10 um inside
# the bound to allow for legalization
set reach [expr {140.0 * $dbu}]
set uncovered {}
foreach cell $logic {
  lassign $cell x y
  set covered 0
  foreach group $::spare_groups {
    if {[group_distance $x $y $group] <= $reach} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend uncovered $cell
  }
}
set unreachable 0
while {[llength $uncovered]} {
  array unset beyond
  foreach cell $uncovered {
    lassign $cell x y
    lappend beyond([expr {int(($x - $origin_x) / $pitch)}],[expr {int(($y - $origin_y) / $pitch)}]) $cell
  }
  set fullest ""
  foreach square [lsort -dictionary [array names beyond]] {
    if {$fullest eq "" || [llength $beyond($square)] > [llength $beyond($fullest)]} {
      set fullest $square
    }
  }
  set sum_x 0
  set sum_y 0
  foreach cell $beyond($fullest) {
    incr sum_x [lindex $cell 0]
    incr sum_y [lindex $cell 1]
  }
  set cells [llength $beyond($fullest)]
  set span [nearest_span [expr {$sum_x / $cells}] [expr {$sum_y / $cells}]]
  set remaining {}
  if {$span ne ""} {
    set group [list fill {*}$span]
    foreach cell $uncovered {
      if {[group_distance {*}$cell $group] > $reach} {
        lappend remaining $cell
      }
    }
  }
  if {[llength $remaining] == [llength $uncovered] || $span eq ""} {
    incr unreachable $cells
    set remaining {}
    foreach cell $uncovered {
      if {$cell ni $beyond($fullest)} {
        lappend remaining $cell
      }
    }
  } else {
    lappend ::spare_groups $group
  }
  set uncovered $remaining
}
utl::info FLW 971 "spare groups: $grid_groups on the grid, [expr {[llength $::spare_groups] - $grid_groups}] added for reach,\
 $unreachable logic cells beyond [expr {$reach / $dbu}] um"

# cells in a row, the tie cell in the middle; every input on the tie cell's low output, every output open
set order {}
foreach {role master_name} $::spare_cells {
  if {$role ne "tie"} {
    lappend order $role $master_name
  }
}
set middle [expr {[llength $order] / 4 * 2}]
set order [linsert $order $middle tie sky130_fd_sc_hd__conb_1]
set number 0
set created {}
foreach group $::spare_groups {
  lassign $group - left bottom orientation
  set prefix [format "%sg%03d_" $::spare_prefix $number]
  set tie_net [odb::dbNet_create $block ${prefix}low]
  set x $left
  foreach {role master_name} $order {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $prefix$role]
    if {$role eq "tie"} {
      incr x $site_width
    }
    $inst setOrient $orientation
    $inst setLocation $x $bottom
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    if {$role eq "tie"} {
      incr x $site_width
      [$inst findITerm LO] connect $tie_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    lappend created $inst
    dict incr counts $master_name
  }
  $tie_net setDoNotTouch 1
  incr number
}
global_connect

# legalized with the rest, then fixed; the flop stays free of dont_touch, which stops the tree builder
spare_tie_padding
detailed_placement
foreach inst $created {
  $inst setPlacementStatus FIRM
  if {![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 972 "placement violations after the spares: [check_placement -verbose]"

set channel [open $::env(RESULTS_DIR)/spares.txt w]
dict for {master_name total} $counts {
  puts $channel "$master_name $total"
}
close $channel
utl::info FLW 973 "spares: $number groups, [llength $created] cells"
