# Global-route congestion at the mouths of the bank blocks' channels and at three corners of the blocks, from a routed database and the router's
# congestion report (its overflowed gcells): the west block's row channel where it opens east toward the notch
# side, and the south block's column channel where it opens north toward it. Each mouth window is the channel's
# width and 30 um to either side of it, from 30 um inside the block to the notch's edge of the core.
# DATABASE: the global-routed database; REPORT: the congestion report; prints one line a window and the totals.
source [file join [file dirname [info script]] .. flow outline.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set corner [outline::notch_corner $block]
if {$corner eq ""} {
  puts "congestion_mouths: FAIL, the die has no notch corner"
  exit 1
}
lassign $corner corner_x corner_y
set margin_x [expr {([$core xMin] - [$die xMin]) / double($dbu)}]
set margin_y [expr {([$core yMin] - [$die yMin]) / double($dbu)}]

# the bank blocks' boxes: SRAMs wholly north of the corner (west block), wholly east of it (south block)
set west {}
set south {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set b [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[lindex $b 1] >= $corner_y} {
    lappend west $b
  } elseif {[lindex $b 0] >= $corner_x} {
    lappend south $b
  }
}
if {[llength $west] != 4 || [llength $south] != 4} {
  puts "congestion_mouths: FAIL, found [llength $west] and [llength $south] of 4 SRAMs in the bank blocks"
  exit 1
}
proc span {boxes index} {
  return [list [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b $index}]] \
    [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b [expr {$index + 2}]}]]]
}
# the west block's row channel: between the top of its lower row and the bottom of its upper row
set west_y [lsort -real -unique [lmap b $west {lindex $b 1}]]
set west_top_low [tcl::mathfunc::min {*}[lmap b $west {lindex $b 3}]]
set row_low $west_top_low
set row_high [lindex $west_y end]
lassign [span $west 0] - west_right
set windows [list "west block row channel mouth" \
  [list [expr {$west_right - 30}] [expr {$row_low - 30}] [expr {$corner_x - $margin_x}] [expr {$row_high + 30}]]]
# the south block's column channel: between the east edge of its west column and the west edge of its east column
set south_x [lsort -real -unique [lmap b $south {lindex $b 0}]]
set column_low [tcl::mathfunc::min {*}[lmap b $south {lindex $b 2}]]
set column_high [lindex $south_x end]
lassign [span $south 1] - south_top
lappend windows "south block column channel mouth" \
  [list [expr {$column_low - 30}] [expr {$south_top - 30}] [expr {$column_high + 30}] [expr {$corner_y - $margin_y}]]

# where the crowding was found on the 1.6 trials: the south block's row channel where it opens west toward the
# elbow, the south block's north-west corner where the strip meets the band west of the block, and the west
# block's south-east corner where its channel beside the notch meets the band south of the block; 60 um to either
# side of the block's edge
lassign [span $south 0] south_left -
set south_y [lsort -real -unique [lmap b $south {lindex $b 1}]]
set south_row_low [tcl::mathfunc::min {*}[lmap b $south {lindex $b 3}]]
set south_row_high [lindex $south_y end]
lappend windows "south block row channel west mouth" \
  [list [expr {$south_left - 60}] [expr {$south_row_low - 30}] [expr {$south_left + 60}] [expr {$south_row_high + 30}]]
lappend windows "south block north-west corner" \
  [list [expr {$south_left - 60}] [expr {$south_top - 60}] [expr {$south_left + 60}] [expr {$corner_y - $margin_y}]]
lassign [span $west 1] west_bottom -
lappend windows "west block south-east corner" \
  [list [expr {$west_right - 60}] [expr {$west_bottom - 60}] [expr {$corner_x - $margin_x}] [expr {$west_bottom + 60}]]

# the report's overflowed gcells: a bbox line after a comment line with capacity and usage
set channel [open $::env(REPORT)]
set cells {}
set capacity ""
while {[gets $channel line] >= 0} {
  if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage over]} {
    continue
  }
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    if {$capacity eq ""} {
      puts "congestion_mouths: FAIL, a bbox line without its capacity: $line"
      exit 1
    }
    lappend cells [list $x0 $y0 $x1 $y1 $capacity $usage $over]
    set capacity ""
  }
}
close $channel

set total_over 0
foreach cell $cells {
  incr total_over [lindex $cell 6]
}
puts [format "congestion_mouths: whole die: %d overflowed gcells, %d tracks over" [llength $cells] $total_over]
foreach {name window} $windows {
  lassign $window wx0 wy0 wx1 wy1
  set count 0
  set over 0
  set worst 0.0
  foreach cell $cells {
    lassign $cell x0 y0 x1 y1 capacity usage excess
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    if {$cx >= $wx0 && $cx <= $wx1 && $cy >= $wy0 && $cy <= $wy1} {
      incr count
      incr over $excess
      if {$capacity > 0} {
        set worst [expr {max($worst, 100.0 * $usage / $capacity)}]
      }
    }
  }
  puts [format "congestion_mouths: %s (%.1f %.1f)-(%.1f %.1f) um: %d overflowed gcells, %d tracks over, worst %.0f%% of capacity" \
    $name $wx0 $wy0 $wx1 $wy1 $count $over $worst]
  set inside($name) $over
}
set named 0
foreach {name window} $windows {
  incr named $inside($name)
}
puts [format "congestion_mouths: %d of %d tracks over lie in the windows above" $named $total_over]
