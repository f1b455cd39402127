set corner $::env(CORNER)
set ::clock_tree_built 1

proc kit_list {name} {
  set channel [open $::env(KIT)/$name.list]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

# sign-off's parasitics of one corner: setup and slew at ss, hold at ff
set views {ss {slow ss_100C_1v60} ff {fast ff_n40C_1v95}}
lassign [dict get $views $corner] view signoff_name
define_corners $corner
foreach lib [concat [kit_list cells_$view] [kit_list design_lib]] {
  read_liberty -corner $corner $lib
}
read_db $::env(DATABASE)
read_sdc constraints/cma_eq.sdc
read_spef -corner $corner $::env(SIGNOFF_PARASITICS)/$signoff_name.spef

# each net: its pins, the worst slew on them, and the worst slack of the paths through its driver
set channel [open $::env(NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
set report [open $::env(REPORT) w]
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    close $report
    error "eco_nets: no net $name"
  }
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  set slew 0.0
  set driver ""
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set driver $port
    }
  }
  if {$driver eq ""} {
    close $report
    error "eco_nets: net $name has no driver"
  }
  if {$corner eq "ss"} {
    set slack [get_property $driver slack_max]
  } else {
    set slack [get_property $driver slack_min]
  }
  puts $report [format "%s %d %.4f %s" $name [llength $pins] $slew $slack]
}
close $report
