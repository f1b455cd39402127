set corner $::env(CORNER)
set mode $::env(SDC_MODE)
set limit $::env(LIMIT)
set expected $::env(PIN_COUNT)
set report $::env(REPORT)
set ::clock_tree_built 1

if {![file exists $::env(SPEF)]} {
  error "macro_pin_slew: no parasitics at $::env(SPEF)"
}

# one corner a session, as sign-off times it
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc constraints/cma_eq.sdc
read_spef $::env(SPEF)

# address and mask pins of every SRAM instance
set macros {}
foreach master $::env(MACROS) {
  lappend macros {*}[get_cells -hierarchical -filter "ref_name == $master" *]
}
set pins {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[regexp {^(addr0|addr1|wmask0)(\[[0-9]+\])?$} [get_property $pin lib_pin_name]]} {
      lappend pins $pin
    }
  }
}
if {[llength $pins] != $expected} {
  error "macro_pin_slew: [llength $pins] address and mask pins on [llength $macros] macros, $expected expected"
}

# drivers whose nets the parasitics leave out, wholly or in part
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set counted 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr counted $count
  } elseif {[regexp {^\s+(\S+)$} $line -> driver]} {
    dict set unannotated $driver 1
  } elseif {[string trim $line] ne ""} {
    error "macro_pin_slew: unread line in the annotation report: $line"
  }
}
if {$counted != [dict size $unannotated]} {
  error "macro_pin_slew: the annotation report counts $counted drivers and lists [dict size $unannotated]"
}

# worst slew at each pin
set failures {}
set rows {}
set tied 0
set worst -1.0
set over 0
foreach pin $pins {
  set name [get_full_name $pin]
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    lappend failures "$name has no net"
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    lappend failures "$name has [llength $drivers] drivers on [get_full_name $net]"
    continue
  }
  set driver [get_full_name $drivers]
  set driver_cell [get_cells -of_objects $drivers]
  set cell [get_property $driver_cell ref_name]
  set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]

  # a tie cell has no input, so its own slew is zero and the pin's is the wire's alone
  set tie [expr {![llength [get_pins -quiet -of_objects $driver_cell -filter "direction == input"]]}]
  if {[dict exists $unannotated $driver]} {
    lappend failures "$name: net [get_full_name $net] has no parasitics"
    continue
  }
  if {![string is double -strict $rise] || ![string is double -strict $fall]
      || ($tie ? ($rise < 0 || $fall < 0) : ($rise <= 0 || $fall <= 0))} {
    lappend failures "$name has no slew (rise '$rise', fall '$fall')"
    continue
  }
  if {$tie} {
    incr tied
  }
  set slew [expr {max($rise, $fall)}]
  set edge [expr {$rise >= $fall ? "rise" : "fall"}]
  if {$slew > $limit} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_edge $edge
    set worst_pin $name
  }
  lappend rows [list $slew $name $rise $fall $driver $cell $fanout]
}

# summary first, then every pin from the slowest
set channel [open $report w]
if {[llength $failures]} {
  foreach failure $failures {
    puts $channel "error $failure"
    puts "macro_pin_slew: $failure"
  }
  close $channel
  exit 1
}
set line [format "macro_pin_slew corner %s mode %s pins %d timed %d tied %d limit %.3f worst %.4f edge %s over %d pin %s" \
  $corner $mode [llength $pins] [llength $rows] $tied $limit $worst $worst_edge $over $worst_pin]
puts $line
puts $channel $line
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row slew name rise fall driver cell fanout
  puts $channel [format "%s %s rise %.4f fall %.4f driver %s %s fanout %d" \
    [expr {$slew > $limit ? "over" : "pin"}] $name $rise $fall $driver $cell $fanout]
}
close $channel
