set kit $::env(KIT)
set database $::env(DATABASE)
set mode $::env(SDC_MODE)
set report $::env(REPORT)
set stage [file rootname [file tail $database]]
set layer_rc flow/layer_rc.tcl
if {[info exists ::env(LAYER_RC)]} {
  set layer_rc $::env(LAYER_RC)
}
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}

proc kit_list {kit name} {
  set channel [open $kit/$name.list]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

# worst rise or fall slew over the register and SRAM clock pins at one corner, and its pin
proc clock_slew {corner} {
  if {![info exists ::clock_tree_built]} {
    return {ideal -}
  }
  set worst -1
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text [list report_slews -corner $corner -digits 6 $pin]
    if {![regexp {\^ [-0-9.e]+:([-0-9.e]+) v [-0-9.e]+:([-0-9.e]+)} $text -> rise fall]} {
      error "correlation: cannot read the slew of [get_full_name $pin] at $corner: $text"
    }
    if {max($rise, $fall) > $worst} {
      set worst [expr {max($rise, $fall)}]
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst < 0} {
    error "correlation: no register clock pin at $corner"
  }
  return [list [format %.4f $worst] $worst_pin]
}

# mean clock arrival at the register and SRAM clock pins, the latest over the corners (ss)
proc clock_arrival {} {
  if {![info exists ::clock_tree_built]} {
    return ideal
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend arrivals $value
    }
  }
  if {![llength $arrivals]} {
    error "correlation: no clock arrival at a register clock pin"
  }
  return [format %.4f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

proc slack {side corner} {
  set value [worst_slack -$side -corner $corner]
  if {abs($value) > 1e6} {
    error "correlation: no $side path at $corner"
  }
  return [format %.4f $value]
}

# setup slack at ss of the worst endpoints in each path group
proc endpoint_slacks {} {
  with_output_to_variable text {
    report_checks -path_delay max -corner ss -group_path_count 500 -endpoint_path_count 1 -format end -digits 4
  }
  set slacks {}
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^max_delay/setup group (\S+)} $line -> group]} {
      continue
    }
    if {[regexp {^(\S+) \(.*\)\s+\S+\s+\S+\s+(\S+) \((MET|VIOLATED)\)$} $line -> pin value]} {
      dict set slacks $group/$pin $value
    }
  }
  if {![dict size $slacks]} {
    error "correlation: no endpoint read from the setup report"
  }
  return $slacks
}

proc summarize {parasitics} {
  global stage mode report endpoints
  set endpoints($parasitics) [endpoint_slacks]
  lassign [clock_slew tt] slew_tt pin_tt
  lassign [clock_slew ss] slew_ss pin_ss
  set line "correlation $stage $mode $parasitics setup_ss [slack max ss] hold_ff [slack min ff] clock_slew_tt $slew_tt clock_slew_ss $slew_ss clock_arrival_ss [clock_arrival]"
  puts $line
  set channel [open $report a]
  puts $channel $line
  puts $channel "  worst clock pin at tt: $pin_tt"
  puts $channel "  worst clock pin at ss: $pin_ss"
  close $channel
  report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -corner ff -group_path_count 5 -endpoint_path_count 1 -format end >> $report
}

# the sign-off corners, each with its own views
define_corners ss tt ff
foreach {corner view} {ss slow tt typical ff fast} {
  foreach lib [concat [kit_list $kit cells_$view] [kit_list $kit design_lib]] {
    read_liberty -corner $corner $lib
  }
}
read_db $database
read_sdc constraints/cma_eq.sdc
close [open $report w]

# estimates with the platform's layer values
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
summarize stock

# estimates with the measured layer values
source $layer_rc
estimate_parasitics -placement
summarize measured

# the routed wires as sign-off extracted them, where its parasitics are given
if {$routed && [info exists ::env(SIGNOFF_PARASITICS)]} {
  foreach {corner name} {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} {
    read_spef -corner $corner $::env(SIGNOFF_PARASITICS)/$name.spef
  }
  summarize signoff
}

# the routed wires, extracted with the kit's rules as the flow does
if {$routed} {
  set extract_corners {ss max tt nom ff min}
  source flow/extract.tcl
  summarize extracted
}

# each estimate against the extraction over the 500 worst endpoints at ss: mean and spread of the slack error
if {$routed} {
  set reference extracted
  if {[info exists endpoints(signoff)]} {
    set reference signoff
  }
  set worst [lrange [lsort -real -stride 2 -index 1 $endpoints($reference)] 0 999]
  foreach parasitics [lsort [array names endpoints]] {
    if {$parasitics eq $reference} {
      continue
    }
    set errors {}
    foreach {key value} $worst {
      if {[dict exists $endpoints($parasitics) $key]} {
        lappend errors [expr {[dict get $endpoints($parasitics) $key] - $value}]
      }
    }
    set count [llength $errors]
    if {$count < 100} {
      error "correlation: only $count of the worst endpoints of $reference are in $parasitics"
    }
    set mean [expr {[tcl::mathop::+ {*}$errors] / $count}]
    set spread [expr {sqrt([tcl::mathop::+ {*}[lmap error $errors { expr {($error - $mean) ** 2} }]] / $count)}]
    set line [format "correlation %s %s endpoints %s against %s count %d mean %+.4f sd %.4f min %+.4f max %+.4f" \
      $stage $mode $parasitics $reference $count $mean $spread [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
    puts $line
    set channel [open $report a]
    puts $channel $line
    close $channel
  }
}
