source scripts/handoff/port_slacks.tcl
set design $::env(DESIGN)

# a wrapper with the netlist's ports around one instance of the model
set channel [open $::env(NETLIST)]
set declarations {}
set names {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*wire\s} $line] || [regexp {^\s*endmodule} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+)\s*;} $line -> direction range name]} {
    lappend declarations $line
    lappend names $name
  }
}
close $channel
set wrapper $::env(WRAPPER)
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join $names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel " $design u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel

# nominal temperature and voltage of the model against its file name
set channel [open $::env(MODEL)]
set text [read $channel]
close $channel
if {![regexp {_(ss|tt|ff)_(n?)(\d+)C_(\d)v(\d+)\.lib$} $::env(MODEL) -> - sign degrees volts hundredths]} {
  error "no corner in the name of $::env(MODEL)"
}
set temperature [expr {($sign eq "n" ? -1 : 1) * [scan $degrees %d]}]
set voltage $volts.$hundredths
if {![regexp {nom_temperature\s*:\s*([-\d.]+)} $text -> model_temperature]
    || ![regexp {nom_voltage\s*:\s*([\d.]+)} $text -> model_voltage]} {
  error "no nominal temperature or voltage in $::env(MODEL)"
}
set passed [expr {$model_temperature == $temperature && $model_voltage == $voltage}]
puts "[expr {$passed ? "pass" : "FAIL"}] [file tail $::env(MODEL)] at $model_temperature C, $model_voltage V\
  (file name $temperature C, $voltage V)"

read_liberty $::env(MODEL)
read_verilog $wrapper
link_design ${design}_wrapper

# each netlist port on a model pin
set connected 0
foreach pin [get_pins u_block/*] {
  if {[get_nets -quiet -of_objects $pin] ni {"" NULL}} {
    incr connected
  }
}
set ports [llength [get_ports *]]
set passed [expr {$passed && $connected == $ports}]
puts "[expr {$connected == $ports ? "pass" : "FAIL"}] netlist ports on the model's pins $connected of $ports"
if {!$passed} {
  exit 1
}

read_sdc scripts/handoff/ports.sdc
set channel [open $::env(FIGURES).part w]
foreach {slew load} $port_conditions {
  port_slacks $channel $slew $load
}
close $channel
file rename -force $::env(FIGURES).part $::env(FIGURES)
