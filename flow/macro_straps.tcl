# met5 stays only on the chip grid's tracks over the SRAMs, and 60 um beyond their sides, which is
# past the nearest block strap of each net (54.4 um pitch); no other met5 is left
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(60.0 * $dbu)}]
set met5 [[ord::get_db_tech] findLayer met5]

set keep {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend keep [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
}

proc inside {x y areas} {
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set kept 0
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || [$via getTopLayer] ne $met5} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![inside $x $y $keep]} {
          odb::dbSBox_destroy $box
          incr removed
        }
        continue
      }
      if {[$box getTechLayer] ne $met5} {
        continue
      }
      set pieces {}
      foreach area $keep {
        lassign $area x0 y0 x1 y1
        if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
          lappend pieces [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]
        }
      }
      set pieces [lsort -integer -index 0 $pieces]
      set merged {}
      foreach piece $pieces {
        lassign $piece start end
        if {$start >= $end} {
          continue
        }
        if {[llength $merged] && $start <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max($end, [lindex $merged end 1])}]
        } else {
          lappend merged $piece
        }
      }
      foreach piece $merged {
        lassign $piece start end
        odb::dbSBox_create $swire $met5 $start [$box yMin] $end [$box yMax] STRIPE
        incr kept
      }
      odb::dbSBox_destroy $box
    }
  }
}
utl::info FLW 910 "met5 over the SRAMs: $kept straps kept, $removed vias elsewhere removed"

# each kept strap is centred on a track of its net's, counted from the notch's inner corner
source [file join [file dirname [info script]] outline.tcl]
set corner_y [lindex [outline::notch_corner $block] 1]
set off 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5} {
        continue
      }
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {abs([outline::met5_track $name $corner_y [expr {$centre - 1.0}]] - $centre) > 0.001} {
        incr off
      }
    }
  }
}
if {$off} {
  utl::error FLW 911 "$off met5 straps lie off the chip's tracks counted from the notch corner at y = $corner_y um"
}
set first_vdd [outline::met5_track VDD $corner_y 0.0]
set first_vss [outline::met5_track VSS $corner_y 0.0]
utl::info FLW 912 "met5 straps on the chip's tracks: VDD at [format %.2f $first_vdd] + k [format %g $outline::met5_pitch] um, VSS at [format %.2f $first_vss] + k [format %g $outline::met5_pitch] um"

# every supply shape and macro pin reaches the grid
foreach name {VDD VSS} {
  check_power_grid -net $name
}
