# The block's outline, in one place: the flow's configuration takes the die and core polygons from it
# (tclsh flow/outline.tcl die|core), and the floorplan check and the grid scripts source it.
#
# Release 1.6: the notch keeps the size it had from release 1.0, because it holds the neighbour's output
# buffer, which does not change; only the legs are thinner. Each leg's width is its 2 x 2 bank block, the
# core margins and a strip on the notch side, on the grids of sites (0.46 um) and rows (2.72 um); the
# derivation and the choice of the strips are in runs/outline-1.6.rst.
namespace eval outline {
  # the notch, north-east of the legs (um)
  variable notch_width 1285.70
  variable notch_height 1275.68
  # the legs: the west leg's width (x) and the south leg's height (y), margins included
  variable west_leg 1099.86
  variable south_leg 1006.40
  # core margins: 22 sites in x, 4 rows in y
  variable margin_x 10.12
  variable margin_y 10.88
  # the chip's met5 grid, fixed to the notch's inner corner, which does not move when the block does: 100 um
  # pitch, the VDD track 24.32 um above the corner (modulo the pitch) and the VSS track 50 um above that
  variable met5_pitch 100.0
  variable met5_vdd_above_corner 24.32
  variable met5_vss_above_vdd 50.0
  # the starting utilization over the L core that the derivation gives (percent), and the floorplan check's
  # allowance around it
  variable start_utilization 58.5
  variable start_allowance 1.5
}

proc outline::box {} {
  variable notch_width
  variable notch_height
  variable west_leg
  variable south_leg
  return [list [expr {$west_leg + $notch_width}] [expr {$south_leg + $notch_height}]]
}

proc outline::die {} {
  variable west_leg
  variable south_leg
  lassign [box] width height
  return [format "0 0 %.2f 0 %.2f %.2f %.2f %.2f %.2f %.2f 0 %.2f" $width $width $south_leg $west_leg $south_leg \
    $west_leg $height $height]
}

proc outline::core {} {
  variable west_leg
  variable south_leg
  variable margin_x
  variable margin_y
  lassign [box] width height
  set x0 $margin_x
  set y0 $margin_y
  set x1 [expr {$width - $margin_x}]
  set y1 [expr {$height - $margin_y}]
  set inner_x [expr {$west_leg - $margin_x}]
  set inner_y [expr {$south_leg - $margin_y}]
  return [format "%.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y0 $x1 $inner_y \
    $inner_x $inner_y $inner_x $y1 $x0 $y1]
}

# the notch's inner corner of a block's die in um, the one vertex off the die's bounding box; empty where there
# is none
proc outline::notch_corner {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  return {}
}

# the first VDD and VSS met5 track at or above a height, from the notch's inner corner (all in um)
proc outline::met5_track {net corner_y above} {
  variable met5_pitch
  variable met5_vdd_above_corner
  variable met5_vss_above_vdd
  set track [expr {$corner_y + $met5_vdd_above_corner + ($net eq "VSS" ? $met5_vss_above_vdd : 0.0)}]
  set steps [expr {ceil(($above - $track) / $met5_pitch)}]
  return [expr {$track + $steps * $met5_pitch}]
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl" && [llength $argv] == 1} {
  puts [outline::[lindex $argv 0]]
}
