source [file join [file dirname [info script]] eco_decode.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

lassign [eco::decode $block] used touched created chosen
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 984 "eco: the edit changed the cell count from $cells_before to [llength [$block getInsts]]"
}

# every net whose pins changed is routed again from nothing
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 985 "eco: groups [join $chosen {, }], [llength $used] spares used, [llength $touched] nets touched, [llength $created] new"

set channel [open $::env(USED_SPARES) w]
puts $channel "# spares that the release 1.5 decode uses: instance, master, output net"
foreach item $used {
  lassign $item name master output
  puts $channel "$name $master eco_$output"
}
close $channel

set channel [open $::env(ECO_NETS) w]
foreach name $touched {
  puts $channel "touched $name"
}
foreach name $created {
  puts $channel "new $name"
}
close $channel

set channel [open $::env(ECO_GROUPS) w]
puts $channel [join $chosen "\n"]
close $channel

write_def $::env(DEF)
