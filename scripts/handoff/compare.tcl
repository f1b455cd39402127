lassign $argv flat model label

# the model may read at most this much more slack than the flat netlist (ns), since the chip would take that
# optimism, and at most this much less, which costs the chip only margin; the model is timed by the router's
# delay calculator, which reads some cells up to 29 ps faster than the flat timer, so the integration notes
# ask the chip for 20 ps of margin at the block's ports
set optimism 0.020
set pessimism 0.050

proc figures {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set table {}
  foreach line $lines {
    if {[llength $line] != 6} {
      error "$path: unread line: $line"
    }
    lassign $line slew load port direction setup hold
    dict set table "$slew $load $port" [list $direction $setup $hold]
  }
  return $table
}

set flat_table [figures $flat]
set model_table [figures $model]
set failures {}
set compared 0
set worst_optimism {0 -}
set worst_pessimism {0 -}
if {[lsort [dict keys $flat_table]] ne [lsort [dict keys $model_table]]} {
  lappend failures "the two runs time different ports or conditions"
}
dict for {key flat_figures} $flat_table {
  if {![dict exists $model_table $key]} {
    continue
  }
  lassign $flat_figures direction flat_setup flat_hold
  lassign [dict get $model_table $key] - model_setup model_hold
  foreach check {setup hold} flat_value [list $flat_setup $flat_hold] model_value [list $model_setup $model_hold] {
    if {$flat_value eq "none" || $model_value eq "none"} {
      if {$flat_value ne $model_value} {
        lappend failures "$key $check: flat $flat_value, model $model_value"
      }
      continue
    }
    incr compared
    set difference [expr {$model_value - $flat_value}]
    if {$difference > [lindex $worst_optimism 0]} {
      set worst_optimism [list $difference "$key $check"]
    }
    if {-$difference > [lindex $worst_pessimism 0]} {
      set worst_pessimism [list [expr {-$difference}] "$key $check"]
    }
    if {$difference > $optimism || -$difference > $pessimism} {
      lappend failures "$key $check: flat $flat_value, model $model_value"
    }
  }
}

if {$compared == 0} {
  lappend failures "no slack compared"
}
puts "[expr {[llength $failures] ? "FAIL" : "pass"}] $label: $compared slacks compared,\
  model at most [format %.4f [lindex $worst_optimism 0]] ns above the flat netlist ([lindex $worst_optimism 1]),\
  at most [format %.4f [lindex $worst_pessimism 0]] ns below ([lindex $worst_pessimism 1])"
foreach failure [lrange $failures 0 19] {
  puts "  $failure"
}
exit [expr {[llength $failures] ? 1 : 0}]
