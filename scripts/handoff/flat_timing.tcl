set kit $::env(KIT)
set corner $::env(CORNER)
source scripts/handoff/port_slacks.tcl

proc kit_list {kit name} {
  set channel [open $kit/$name.list]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

foreach lib [concat [kit_list $kit cells_$corner] [kit_list $kit design_lib]] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# a driver whose net has a load must have parasitics
read_spef $::env(SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  error "no annotation counts in the report of $::env(SPEF)"
}
set names [regexp -all -inline -line {^\s+\S+$} $report]
if {[llength $names] != $listed + $partial} {
  error "[llength $names] drivers listed for $listed unannotated and $partial partly annotated ones"
}
set unannotated 0
set unloaded 0
foreach name $names {
  set pin [get_pins -quiet [string trim $name]]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  set loads [expr {$net in {"" NULL} ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {$pin eq "" || [llength $loads]} {
    incr unannotated
    puts "unannotated $name"
  } else {
    incr unloaded
  }
}
set passed [expr {$unannotated == 0 && $partial == 0}]
puts "[expr {$passed ? "pass" : "FAIL"}] [file tail $::env(SPEF)] on the netlist: [llength [get_nets *]] nets,\
  drivers unannotated $unannotated, partly annotated $partial, without a load $unloaded"
if {!$passed} {
  exit 1
}

# the flat netlist's port slacks, which the model must reproduce
read_sdc scripts/handoff/ports.sdc
set channel [open $::env(FIGURES).part w]
foreach {slew load} $port_conditions {
  port_slacks $channel $slew $load $::env(SPEF)
}
close $channel
file rename -force $::env(FIGURES).part $::env(FIGURES)
