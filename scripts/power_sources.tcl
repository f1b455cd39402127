# feed points of the chip grid: where its met5 straps (100 um pitch, the tracks counted from the notch's inner
# corner as flow/outline.tcl gives them) cross the block's met4 straps of the same net, and on each met5 strap
# over the SRAMs
source [file join [file dirname [info script]] .. flow outline.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr {round($outline::met5_pitch * $dbu)}]
set tech [ord::get_db_tech]
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set corner [outline::notch_corner $block]
if {$corner eq ""} {
  puts "power_sources: the die has no notch corner"
  exit 1
}
set corner_y [lindex $corner 1]

set channel [open $::env(SOURCES) w]
puts $channel "\[power\]"
foreach name {VDD VSS} {
  set first [outline::met5_track $name $corner_y 0.0]
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box getTechLayer] eq $met5} {
        dict set points [list met5 $x $y] 1
      } elseif {[$box getTechLayer] eq $met4 && [$box dx] < [$box dy]} {
        for {set track [expr {round($first * $dbu)}]} {$track < [$die yMax]} {incr track $pitch} {
          if {$track >= [$box yMin] && $track <= [$box yMax]} {
            dict set points [list met4 $x $track] 1
          }
        }
      }
    }
  }
  set entries {}
  foreach point [lsort -index 2 -integer [lsort -index 1 -integer [dict keys $points]]] {
    lassign $point layer x y
    lappend entries [format {["%s", %.3f, %.3f]} $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts $channel "sources.$name = \["
  foreach entry $entries {
    puts $channel "  $entry,"
  }
  puts $channel "\]"
}
close $channel
