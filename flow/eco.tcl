# the clock slew limit holds at typical, so that corner alone is loaded
define_corners typical
foreach lib [split [string trim [exec cat $::env(KIT)/cells_typical.list $::env(KIT)/design_lib.list]] "\n"] {
  read_liberty -corner typical $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
source flow/layer_rc.tcl

source flow/spare_cells.tcl
spare_tie_padding

# only new and resized cells move
remove_fillers
set block [ord::get_db_block]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_route -start_incremental
set extract_corners {typical nom}
source flow/extract.tcl

# clock pins over the slew limit at typical: their leaf driver becomes the strongest clock buffer
set resized {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] <= $::env(CLOCK_SLEW)} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  set name [get_full_name $driver]
  if {$name ni $resized && [get_property $driver ref_name] ne $::env(CLOCK_CELL)} {
    replace_cell $name $::env(CLOCK_CELL)
    [$block findInst $name] setPlacementStatus PLACED
    lappend resized $name
  }
}
utl::info FLW 960 "clock drivers resized: [llength $resized]"
puts [join $resized "\n"]

detailed_placement
foreach inst $fixed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1

# fill and supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas
write_db $::env(OUTPUT)
