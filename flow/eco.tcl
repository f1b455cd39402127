set_thread_count $::env(THREADS)

# typical for the clock-pin slew limit, ss for the tree's arrivals, ff for hold
define_corners typical slow fast
foreach {corner view} {typical typical slow slow fast fast} {
  foreach lib [split [string trim [exec cat $::env(KIT)/cells_$view.list $::env(KIT)/design_lib.list]] "\n"] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
source flow/layer_rc.tcl

# only new and resized cells move
remove_fillers
set block [ord::get_db_block]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_route -start_incremental
set extract_corners {typical nom slow max fast min}
source flow/extract.tcl

proc typical_slew {pin} {
  with_output_to_variable text [list report_slews -corner typical -digits 4 $pin]
  return [tcl::mathfunc::max {*}[regexp -all -inline {[0-9]+\.[0-9]+} $text]]
}

proc driver_of {net} {
  return [get_pins -of_objects $net -filter "direction==output"]
}

# clock pins over the slew limit at typical: their leaf driver becomes the strongest clock buffer
set resized {}
foreach pin [all_registers -clock_pins] {
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $::env(CLOCK_SLEW)} {
    continue
  }
  if {[typical_slew $pin] <= $::env(CLOCK_SLEW)} {
    continue
  }
  set driver [get_cells -of_objects [driver_of [get_nets -of_objects $pin]]]
  set name [get_full_name $driver]
  if {$name ni $resized && [get_property $driver ref_name] ne $::env(CLOCK_CELL)} {
    replace_cell $name $::env(CLOCK_CELL)
    [$block findInst $name] setPlacementStatus PLACED
    lappend resized $name
  }
}
utl::info FLW 960 "clock drivers resized: [llength $resized]"
puts [join $resized "\n"]

# leaf nets of the core clock and their late arrivals at ss
set clock $::env(TRIM_CLOCK)
set sinks [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    dict set sinks $pin $arrival
  }
}
set latest [tcl::mathfunc::max {*}[dict values $sinks]]
set leaves [dict create]
dict for {pin arrival} $sinks {
  dict lappend leaves [get_nets -of_objects $pin] $pin
}

# port registers by interface, as clock pins; a trim must keep each within its interface's offset
set interfaces [dict create]
foreach pattern $::env(TRIM_PORTS) {
  set inputs [get_ports -quiet $pattern -filter "direction==input"]
  set outputs [get_ports -quiet $pattern -filter "direction==output"]
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
  }
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[dict exists $sinks $pin]} {
        lappend pins $pin
      }
    }
  }
  dict set interfaces $pattern [lsort -unique $pins]
  utl::info FLW 961 "registers on $pattern paths: [llength [lsort -unique $pins]]"
}

# late arrivals carry the 5% clock derate, so the window and offsets are widened by it
set derate 1.05
set window [expr {$::env(TRIM_SKEW) * $derate}]
set floor [expr {$latest - $window}]
set ceiling [expr {$latest - $::env(TRIM_GUARD)}]
utl::info FLW 962 [format "clk_core late at ss: latest %.4f, trim below %.4f up to %.4f" $latest $floor $ceiling]

proc arrival_range {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc interface_offset {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival - $mean)}}]]
}

set offset_limit [dict create]
dict for {pattern pins} $interfaces {
  if {[llength $pins]} {
    dict set offset_limit $pattern [expr {max($::env(TRIM_PORT_OFFSET) * $derate, [interface_offset $pins])}]
  }
}

# worst hold slack at the data inputs of a leaf net's registers, apart for inputs with the setup slack
# to take a hold cell later
proc hold_slack {pins} {
  set fixed 1e30
  set repairable 1e30
  foreach pin $pins {
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
      set slack [get_property $input slack_min]
      if {[dict exists $::sinks $input] || ![string is double -strict $slack]} {
        continue
      }
      if {[get_property $input slack_max] >= $::env(HOLD_SETUP)} {
        set repairable [expr {min($repairable, $slack)}]
      } else {
        set fixed [expr {min($fixed, $slack)}]
      }
    }
  }
  return [list $fixed $repairable]
}

# earliest and latest sink of a leaf net, and whether the change keeps the ceiling, the hold bound, the
# slew limit at typical and the interfaces' offsets
proc judge {pins touched} {
  lassign [arrival_range $pins] early late
  lassign [hold_slack $pins] fixed repairable
  set ok [expr {$late <= $::ceiling && $fixed >= $::hold_floor && $repairable >= $::env(TRIM_HOLD) - $::env(HOLD_REPAIR)}]
  if {$ok && [tcl::mathfunc::max {*}[lmap pin $pins {typical_slew $pin}]] > $::env(CLOCK_SLEW)} {
    set ok 0
  }
  foreach pattern $touched {
    if {$ok && [interface_offset [dict get $::interfaces $pattern]] > [dict get $::offset_limit $pattern]} {
      set ok 0
    }
  }
  return [list $early $late $ok]
}

# each leaf net whose earliest sink is before the window gets the least delay that brings it in: another
# leaf driver of the same function, or a delay cell before the driver, placed on it. A delay cell takes
# load off the net above, so neighbours come earlier, and a further pass takes those.
set dbu [$block getDefUnits]
set trimmed {}
set trimmed_pins {}
for {set pass 1} {$pass <= $::env(TRIM_PASSES)} {incr pass} {
  set skipped {}
  dict for {net pins} $leaves {
    lassign [arrival_range $pins] early late
    if {$early >= $floor} {
      continue
    }
    set instance [get_cells -of_objects [driver_of $net]]
    set name [get_full_name $instance]
    if {[llength [get_pins -of_objects $net -filter "direction==input"]] != [llength $pins]} {
      lappend skipped [format "%s %.4f mixed" [get_full_name $net] $early]
      continue
    }
    set touched {}
    dict for {pattern interface} $interfaces {
      foreach pin $pins {
        if {$pin in $interface} {
          lappend touched $pattern
          break
        }
      }
    }
    set hold_floor [expr {min($::env(TRIM_HOLD), [lindex [hold_slack $pins] 0])}]
    set options {}

    # other drivers of the same function, or gates of other sizes
    set reference [get_property $instance ref_name]
    set swaps {}
    foreach group [list $::env(TRIM_BUFFERS) $::env(TRIM_INVERTERS)] {
      if {$reference in $group} {
        set swaps $group
      }
    }
    if {![llength $swaps] && [regexp {^(.*_)[0-9]+$} $reference -> family]} {
      set swaps [lsearch -all -inline -regexp [lsort -unique [lmap cell [get_lib_cells $family*] {get_name $cell}]] "^${family}\[0-9\]+\$"]
    }
    foreach cell $swaps {
      if {$cell ne $reference} {
        replace_cell $name $cell
        lappend options [list size $cell {*}[judge $pins $touched]]
      }
    }
    replace_cell $name $reference

    # delay cells before the driver
    set input [get_pins -of_objects $instance -filter "direction==input"]
    if {[llength $input] != 1} {
      set input [get_pins -of_objects $instance -filter "name==CLK"]
    }
    set location [[$block findInst $name] getLocation]
    set x [expr {[lindex $location 0] / double($dbu)}]
    set y [expr {[lindex $location 1] / double($dbu)}]
    set buffer ""
    foreach cell $::env(TRIM_CELLS) {
      if {$buffer eq ""} {
        set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins $input -location [list $x $y] -buffer_name trim -net_name trim]]
      } else {
        replace_cell $buffer $cell
      }
      lappend options [list trim $cell {*}[judge $pins $touched]]
    }

    # the least delay that reaches the window, else the most that keeps the limits
    set choice ""
    foreach option [lsort -real -index 2 $options] {
      lassign $option kind cell option_early option_late ok
      if {!$ok} {
        continue
      }
      if {$option_early >= $floor} {
        set choice $option
        break
      }
      if {$option_early > $early + 0.005} {
        set choice $option
      }
    }
    if {$choice eq ""} {
      remove_buffers [get_cells $buffer]
      lappend skipped [format "%s %.4f %.4f %s" [get_full_name $net] $early $late [expr {[llength $touched] ? "port" : "late"}]]
      continue
    }
    lassign $choice kind cell option_early option_late
    if {$kind eq "trim"} {
      replace_cell $buffer $cell
      [$block findInst $buffer] setPlacementStatus PLACED
    } else {
      remove_buffers [get_cells $buffer]
      replace_cell $name $cell
      [$block findInst $name] setPlacementStatus PLACED
    }
    lassign [arrival_range $pins] option_early option_late
    lappend trimmed [format "%d %s %s %s %s %.4f %.4f %.4f %.4f" $pass [get_full_name $net] $name $kind $cell $early $late $option_early $option_late]
    lappend trimmed_pins {*}$pins
    if {$option_early < $floor} {
      lappend skipped [format "%s %.4f %.4f short" [get_full_name $net] $option_early $option_late]
    }
  }
}
utl::info FLW 963 "leaf nets trimmed: [llength $trimmed], left early: [llength $skipped]"
dict for {pattern pins} $interfaces {
  if {[llength $pins]} {
    utl::info FLW 965 [format "registers on %s paths: %.4f from their mean" $pattern [interface_offset $pins]]
  }
}
# hold of the trimmed registers: the least hold cell before each data input left under the bound
set repaired {}
foreach pin [lsort -unique $trimmed_pins] {
  set register [get_cells -of_objects $pin]
  set location [[$block findInst [get_full_name $register]] getLocation]
  set x [expr {[lindex $location 0] / double($dbu)}]
  set y [expr {[lindex $location 1] / double($dbu)}]
  foreach input [get_pins -of_objects $register -filter "direction==input"] {
    set slack [get_property $input slack_min]
    if {[dict exists $sinks $input] || ![string is double -strict $slack] || $slack >= $::env(TRIM_HOLD) || [get_property $input slack_max] < $::env(HOLD_SETUP)} {
      continue
    }
    set buffer ""
    foreach cell $::env(HOLD_CELLS) {
      if {$buffer eq ""} {
        set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins $input -location [list $x $y] -buffer_name hold -net_name hold]]
        [$block findInst $buffer] setPlacementStatus PLACED
      } else {
        replace_cell $buffer $cell
      }
      if {[get_property $input slack_min] >= $::env(TRIM_HOLD)} {
        break
      }
    }
    lappend repaired [format "%s %s %.4f %.4f" [get_full_name $input] $cell $slack [get_property $input slack_min]]
  }
}
utl::info FLW 966 "hold cells added: [llength $repaired]"
lassign [arrival_range [dict keys $sinks]] early late
utl::info FLW 964 [format "clk_core late at ss before routing: %.4f to %.4f" $early $late]

puts "trimmed: pass net driver kind cell early_before latest_before early_after latest_after"
puts [join $trimmed "\n"]
puts "left early: net early latest reason"
puts [join $skipped "\n"]
puts "hold cells: pin cell slack_before slack_after"
puts [join $repaired "\n"]

detailed_placement
foreach inst $fixed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1

# fill and supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas
write_db $::env(OUTPUT)
