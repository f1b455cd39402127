source [file join [file dirname [info script]] .. flow eco_decode.tcl]
foreach list {cells_slow design_lib} {
  foreach lib [split [string trim [exec cat $::env(KIT)/$list.list]] "\n"] {
    read_liberty $lib
  }
}
foreach list {tech_lef cells_lef design_lef} {
  foreach lef [split [string trim [exec cat $::env(KIT)/$list.list]] "\n"] {
    read_lef $lef
  }
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]

set channel [open $::env(SPARE_GROUPS)]
set groups [split [string trim [read $channel]] "\n"]
close $channel
lassign [eco::decode $block $groups] used touched created chosen

# the faulty copy: the page select's two inputs swapped
if {[info exists ::env(FAULT)]} {
  set inst [[[$block findNet eco_page_unnamed] getFirstOutput] getInst]
  set low [[$inst findITerm A0] getNet]
  set high [[$inst findITerm A1] getNet]
  [$inst findITerm A0] disconnect
  [$inst findITerm A1] disconnect
  [$inst findITerm A0] connect $high
  [$inst findITerm A1] connect $low
  puts "eco_reference: fault, [$inst getName] A0 and A1 swapped"
}

set channel [open $::env(USED_SPARES) w]
puts $channel "# spares that the release 1.5 decode uses: instance, master, output net"
foreach item $used {
  lassign $item name master output
  puts $channel "$name $master eco_$output"
}
close $channel
puts "eco_reference: [llength $used] spares in groups [join $chosen {, }], [llength $touched] nets touched, [llength $created] new"
write_db $::env(OUTPUT_DB)
write_verilog $::env(OUTPUT)
