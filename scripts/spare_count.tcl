source [file join [file dirname [info script]] .. flow spare_cells.tcl]
read_db $::env(DATABASE)

set expected {}
set channel [open $::env(SPARES)]
while {[gets $channel line] >= 0} {
  if {[llength $line] == 2} {
    dict set expected {*}$line
  }
}
close $channel

set found {}
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::spare_prefix* [$inst getName]]} {
    dict incr found [[$inst getMaster] getName]
    if {![$inst isFixed]} {
      lappend loose [$inst getName]
    }
  }
}

set changed {}
foreach master [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
  set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
  set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  if {$want != $have} {
    lappend changed "$master $have (placed $want)"
  }
}
set stage [file rootname [file tail $::env(DATABASE)]]
if {[llength $changed] || ![dict size $expected]} {
  puts "spare_count: FAIL at $stage: [join $changed {, }]"
  exit 1
}
if {[llength $loose]} {
  puts "spare_count: FAIL at $stage: [llength $loose] spares no longer fixed, such as [lrange $loose 0 2]"
  exit 1
}
puts "spare_count: $stage holds [tcl::mathop::+ {*}[dict values $found]] spares as placed"
