set supplies [expr {[info exists ::env(SUPPLIES)] && $::env(SUPPLIES)}]
set failures 0

proc check {text passed} {
  global failures
  puts "[expr {$passed ? "pass" : "FAIL"}] $text"
  if {!$passed} {
    incr failures
  }
}

set channel [open $::env(DATABASE_FIGURES)]
foreach line [split [read $channel] "\n"] {
  switch [lindex $line 0] {
    design - instances - nets - signal_pins - supply_pins {
      set database([lindex $line 0]) [lindex $line 1]
    }
    master {
      set database_masters([lindex $line 1]) [lindex $line 2]
    }
    port {
      set database_ports([lindex $line 1]) 1
    }
    supply {
      set database_supplies([lindex $line 1]) 1
    }
  }
}
close $channel

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $database(design)
set block [ord::get_db_block]

# instances by cell, ports, nets and connected pins, against the database
foreach inst [$block getInsts] {
  incr masters([[$inst getMaster] getName])
}
set differing {}
foreach master [lsort -unique [concat [array names masters] [array names database_masters]]] {
  set read [expr {[info exists masters($master)] ? $masters($master) : 0}]
  set want [expr {[info exists database_masters($master)] ? $database_masters($master) : 0}]
  if {$read != $want} {
    lappend differing "$master $read/$want"
  }
}
set instances [llength [$block getInsts]]
check "instances $instances (database $database(instances)) in [array size masters] cells,\
  differing [llength $differing]" [expr {$instances == $database(instances) && [llength $differing] == 0}]
foreach line [lrange $differing 0 9] {
  puts "  $line"
}

set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set want_ports [array names database_ports]
if {$supplies} {
  lappend want_ports {*}[array names database_supplies]
}
check "ports [llength $ports] (database [llength $want_ports])" [expr {$ports eq [lsort $want_ports]}]

set signal_pins 0
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[info exists database_supplies([$net getName])]} {
      incr supply_pins
    } else {
      incr signal_pins
    }
  }
}
set want_supply [expr {$supplies ? $database(supply_pins) : 0}]
set want_nets [expr {$database(nets) - ($supplies ? 0 : [array size database_supplies])}]
check "nets [llength [$block getNets]] (database $want_nets)" [expr {[llength [$block getNets]] == $want_nets}]
check "connected pins: signal $signal_pins (database $database(signal_pins)),\
  supply $supply_pins (database $want_supply)" \
  [expr {$signal_pins == $database(signal_pins) && $supply_pins == $want_supply}]

exit [expr {$failures ? 1 : 0}]
