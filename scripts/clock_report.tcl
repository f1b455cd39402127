set kit $::env(KIT)
set corner $::env(CORNER)
set mode $::env(SDC_MODE)
set report $::env(REPORT)
set ::clock_tree_built 1

proc kit_list {kit name} {
  set channel [open $kit/$name.list]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

# the last number on the line of the skew report that ends in the given words
proc skew_figure {text words} {
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*(\[-0-9.\]+) $words\\s*\$" $line -> value]} {
      return [format %.4f $value]
    }
  }
  error "clock_report: no '$words' line in the skew report:\n$text"
}

# one corner a session, as sign-off times it, since a session with several mixes their figures
set views {ss {slow max ss_100C_1v60} tt {typical nom tt_025C_1v80} ff {fast min ff_n40C_1v95}}
if {![dict exists $views $corner]} {
  error "clock_report: corner $corner is none of [dict keys $views]"
}
lassign [dict get $views $corner] view rules signoff_name
define_corners $corner
foreach lib [concat [kit_list $kit cells_$view] [kit_list $kit design_lib]] {
  read_liberty -corner $corner $lib
}
read_db $::env(DATABASE)
read_sdc constraints/cma_eq.sdc

# the kit's extraction as the flow runs it, or sign-off's own where its parasitics are given
if {[info exists ::env(SIGNOFF_PARASITICS)]} {
  read_spef -corner $corner $::env(SIGNOFF_PARASITICS)/$signoff_name.spef
} else {
  set extract_corners [list $corner $rules]
  source flow/extract.tcl
}

# arrivals and slews at the register and SRAM clock pins, from the clock port
if {![llength [all_clocks]]} {
  error "clock_report: the constraints define no clock"
}
set channel [open $report w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set sinks 0
  set unclocked 0
  set early {}
  set late {}
  set first 1e30
  set last -1e30
  set slew 0.0
  set slew_pin ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set minimum [get_property $pin arrival_min_rise]
    set maximum [get_property $pin arrival_max_rise]
    if {![string is double -strict $minimum] || ![string is double -strict $maximum] || abs($maximum) > 1e6} {
      incr unclocked
      continue
    }
    incr sinks
    lappend early $minimum
    lappend late $maximum
    # the derates are symmetric, so the midpoint of early and late is the arrival without them
    set arrival [expr {($minimum + $maximum) / 2}]
    if {$arrival < $first} {
      set first $arrival
      set first_pin [get_full_name $pin]
    }
    if {$arrival > $last} {
      set last $arrival
      set last_pin [get_full_name $pin]
    }
    set pin_slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$pin_slew > $slew} {
      set slew $pin_slew
      set slew_pin [get_full_name $pin]
    }
  }
  if {$sinks == 0} {
    error "clock_report: $clock reaches no register clock pin at $corner in $mode mode"
  }

  with_output_to_variable setup_text [list report_clock_skew -clock $clock -digits 4]
  with_output_to_variable hold_text [list report_clock_skew -clock $clock -hold -digits 4]
  set line [format "clock %s corner %s mode %s sinks %d unclocked %d insertion_min %.4f insertion_max %.4f skew %.4f derated_min %.4f derated_max %.4f tool_setup_skew %s tool_hold_skew %s slew_max %.4f" \
    $clock $corner $mode $sinks $unclocked $first $last [expr {$last - $first}] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
    [skew_figure $setup_text "setup skew"] [skew_figure $hold_text "hold skew"] $slew]
  puts $line
  puts $channel $line
  puts $channel "  earliest $first_pin"
  puts $channel "  latest $last_pin"
  puts $channel "  slew $slew_pin"
}
close $channel
