set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]

# banks by master, numbered from the instance name
set master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} {
    continue
  }
  set name [$inst getName]
  if {[regexp {g_tap_bank\\?\[(\d+)\\?\]} $name -> number]} {
    set bank($number) $name
  } elseif {[string match *u_context_bank* $name]} {
    set bank(8) $name
  } else {
    utl::error FLW 901 "SRAM $name belongs to no bank"
  }
}
if {[array size bank] != 9} {
  utl::error FLW 902 "found [array size bank] of 9 SRAM banks"
}

# 60 um between columns; rows 64.8 um apart, so that 397.5 + 64.8 is a whole number of 6.9 um routing cells
# and both rows' top edges sit as far above a cell line as the core's top edge (1.28 um)
set column_gap 60.0
set row_gap 64.8

# west leg: banks 0 to 3 in the north-west corner, port 0 (mirrored to the south-east corner) toward lanes 0 and 1
set left $west
set right [expr {$west + $width + $column_gap}]
set upper [expr {$north - $height}]
set lower [expr {$north - 2 * $height - $row_gap}]
place_macro -macro_name $bank(0) -location [list $left $upper] -orientation MY -exact
place_macro -macro_name $bank(1) -location [list $right $upper] -orientation MY -exact
place_macro -macro_name $bank(2) -location [list $left $lower] -orientation MY -exact
place_macro -macro_name $bank(3) -location [list $right $lower] -orientation MY -exact

# south leg: banks 4 to 7 in the south-east corner, port 0 (mirrored to the north-west corner) toward lanes 2 and 3
set left [expr {$east - 2 * $width - $column_gap}]
set right [expr {$east - $width}]
set upper [expr {$south + $height + $row_gap}]
set lower $south
place_macro -macro_name $bank(4) -location [list $left $upper] -orientation MX -exact
place_macro -macro_name $bank(5) -location [list $left $lower] -orientation MX -exact
place_macro -macro_name $bank(6) -location [list $right $upper] -orientation MX -exact
place_macro -macro_name $bank(7) -location [list $right $lower] -orientation MX -exact

# context bank in the elbow's south-west corner, port 0 toward the elbow
place_macro -macro_name $bank(8) -location [list $west $south] -orientation R180 -exact

foreach number [array names bank] {
  [$block findInst $bank($number)] setPlacementStatus FIRM
}

# soft keep-outs over the channel mouths, 30 um deep
set depth 30.0
set west_block_east [expr {$west + 2 * $width + $column_gap}]
set west_block_south [expr {$north - 2 * $height - $row_gap}]
set south_block_west [expr {$east - 2 * $width - $column_gap}]
set south_block_north [expr {$south + 2 * $height + $row_gap}]
create_blockage -soft -region [list [expr {$west_block_east - $depth}] [expr {$north - $height - $row_gap}] $west_block_east [expr {$north - $height}]]
create_blockage -soft -region [list [expr {$west + $width}] $west_block_south [expr {$west + $width + $column_gap}] [expr {$west_block_south + $depth}]]
create_blockage -soft -region [list $south_block_west [expr {$south + $height}] [expr {$south_block_west + $depth}] [expr {$south + $height + $row_gap}]]
create_blockage -soft -region [list [expr {$east - $width - $column_gap}] [expr {$south_block_north - $depth}] [expr {$east - $width}] $south_block_north]
