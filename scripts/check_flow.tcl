set kit $::env(KIT)
set mode $::env(SDC_MODE)
set failures {}

proc kit_list {kit name} {
  set channel [open $kit/$name.list]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

foreach lib [concat [kit_list $kit cells_slow] [kit_list $kit design_lib]] {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# every name in the constraints matches an object
utl::redirectStringBegin
set constraints constraints/cma_eq.sdc
if {[info exists ::env(SDC)]} {
  set constraints $::env(SDC)
}
read_sdc $constraints
set text [utl::redirectStringEnd]
puts -nonewline $text
foreach line [split $text "\n"] {
  if {[regexp {WARNING STA-\d+\].*(not found|does nothing|empty|no objects|matches nothing)} $line]} {
    lappend failures "constraint: $line"
  }
}

# every endpoint is constrained, and the timer finds nothing else to warn of; a clock pin held by a tie
# cell (the SRAMs' unused port 1) has no clock to find, and an endpoint that only a set_max_delay times
# is constrained
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set heading ""
foreach line [split $text "\n"] {
  if {[regexp {^Warning: (.*)} $line -> heading]} {
    continue
  }
  set pin [string trim $line]
  if {$pin eq ""} {
    continue
  }
  set object [get_pins -quiet $pin]
  if {[string match "*unclocked*" $heading] && [llength $object]} {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $object] -filter "direction == output"] 0]
    if {$driver ne "" && [string match *conb* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
  }
  if {[string match "*unconstrained*" $heading] && [llength $object] && [llength [find_timing_paths -to $object -path_delay max]]} {
    continue
  }
  lappend failures "check_setup in $mode mode: $heading: $pin"
}

# macros: fixed, on the manufacturing grid, inside the L and clear of each other
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set die [$block getDieArea]
set outline [[$block getDieAreaPolygon] getPoints]
foreach point $outline {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch [list $x $y]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name leaves the die"
  }
  if {[info exists notch] && [$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} {
    lappend failures "macro $name lies in the notch"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name1 ax0 ay0 ax1 ay1
    lassign $second name2 bx0 by0 bx1 by1
    if {$name1 < $name2 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend failures "macros $name1 and $name2 overlap"
    }
  }
}

# every supply pin is on its supply net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "check_flow: [llength $failures] failures in $mode mode"
  exit 1
}
puts "check_flow: $mode mode clean, [llength $macros] macros legal, supplies connected"
