# Faulty copies of a floorplan database for the floorplan check, which must fail on each:
#   FAULT=notch  the notch moved 100 um north-east, the die grown to keep its size (the legs 100 um wider),
#                written as OUTPUT.def for scripts/def_database.tcl
#   FAULT=start  every third standard cell removed, so that the starting utilization falls by about 3 points
# DATABASE: the floorplan database; OUTPUT: the copy to write
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fault $::env(FAULT)
if {$fault eq "notch"} {
  # written as a DEF with the die polygon changed; scripts/def_database.tcl reads it into the copy
  set die [$block getDieArea]
  set shift [expr {100 * $dbu}]
  set moved {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    # every vertex off the die's west and south edges moves out by the shift
    lappend moved "( [expr {$x > [$die xMin] ? $x + $shift : $x}] [expr {$y > [$die yMin] ? $y + $shift : $y}] )"
  }
  write_def $::env(OUTPUT).def
  set channel [open $::env(OUTPUT).def]
  set text [read $channel]
  close $channel
  if {![regsub -line {^DIEAREA .*;$} $text "DIEAREA [join $moved] ;" text]} {
    puts "floorplan_faults: no DIEAREA line in the DEF"
    exit 1
  }
  set channel [open $::env(OUTPUT).def w]
  puts -nonewline $channel $text
  close $channel
  puts "floorplan_faults: notch moved 100 um north-east in $::env(OUTPUT).def"
  exit 0
} elseif {$fault eq "start"} {
  set removed 0
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match *__tap* [$master getName]]} {
      continue
    }
    if {[incr count] % 3 == 0} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "floorplan_faults: $removed standard cells removed, [format %.0f $area] um2"
} else {
  puts "floorplan_faults: FAULT is notch or start, not $fault"
  exit 1
}
write_db $::env(OUTPUT)
