# the logical eco netlist: the 1.0 synthesized netlist with the telemetry cones and read path put in
# by the procedure that edits the layout; registers keep the synthesized masters, and no scan,
# clock buffer or repair cell is added
proc kit_list {name} {
  set channel [open $::env(KIT)/$name.list]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

foreach lib [concat [kit_list cells_slow] [kit_list design_lib]] {
  read_liberty $lib
}
foreach lef [concat [kit_list tech_lef] [kit_list cells_lef] [kit_list design_lef]] {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
source scripts/eco_cones.tcl

lassign [eco::telemetry $::env(NETLIST) {}] created touched
utl::info FLW 975 "eco reference: [llength $created] cells added, [llength $touched] read data nets cut"
write_db $::env(OUTPUT_DB)
write_verilog $::env(OUTPUT)
