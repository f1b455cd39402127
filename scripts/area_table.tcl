# the area of a database by class of instance, over the L-shaped core: SRAMs, logic (with buffers, repair and the
# tree), spares, tap cells, decap cells, antenna diodes and fill; DATABASE, prints one line a class and the totals
source [file join [file dirname [info script]] .. flow outline.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set notch [outline::notch_corner $block]
if {$notch eq ""} {
  puts "area_table: FAIL, the die has no notch corner"
  exit 1
}
lassign $notch notch_x notch_y
set um2 [expr {double($dbu) * $dbu}]
set core_area [expr {[$core dx] * double([$core dy]) / $um2 - ([$die xMax] / double($dbu) - $notch_x) * ([$die yMax] / double($dbu) - $notch_y)}]
foreach class {sram logic spare tap decap diode fill} {
  set area($class) 0.0
  set count($class) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set class sram
  } elseif {[string match spare_* [$inst getName]]} {
    set class spare
  } elseif {[string match *__tap* $name]} {
    set class tap
  } elseif {[string match *__decap_* $name]} {
    set class decap
  } elseif {[string match *__diode_* $name]} {
    set class diode
  } elseif {[regexp {__fill_} $name]} {
    set class fill
  } else {
    set class logic
  }
  set area($class) [expr {$area($class) + [$master getWidth] * double([$master getHeight]) / $um2}]
  incr count($class)
}
puts [format "area_table: L core %.0f um2" $core_area]
set total 0.0
foreach class {sram logic spare tap diode decap fill} {
  if {$class ne "fill"} {
    set total [expr {$total + $area($class)}]
  }
  puts [format "area_table: %-6s %6d cells %10.0f um2 %5.1f%% of the L core" $class $count($class) $area($class) [expr {100 * $area($class) / $core_area}]]
}
set before [expr {$total - $area(decap)}]
set free [expr {$core_area - $area(sram)}]
puts [format "area_table: utilization %.1f%% before decap, %.1f%% with it; outside the SRAMs %.1f%% and %.1f%%" \
  [expr {100 * $before / $core_area}] [expr {100 * $total / $core_area}] \
  [expr {100 * ($before - $area(sram)) / $free}] [expr {100 * ($total - $area(sram)) / $free}]]
