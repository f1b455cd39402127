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

# soft keep-outs 30 um deep over the mouths of a block's channels that open into the core
proc keep_channels_clear {left bottom bank_width bank_height column_gap row_gap} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set depth 30.0
  set right [expr {$left + 2 * $bank_width + $column_gap}]
  set top [expr {$bottom + 2 * $bank_height + $row_gap}]
  set row_low [expr {$bottom + $bank_height}]
  set row_high [expr {$row_low + $row_gap}]
  set column_low [expr {$left + $bank_width}]
  set column_high [expr {$column_low + $column_gap}]
  if {$left * $dbu > [$core xMin] + $dbu} {
    create_blockage -soft -region [list $left $row_low [expr {$left + $depth}] $row_high]
  }
  if {$right * $dbu < [$core xMax] - $dbu} {
    create_blockage -soft -region [list [expr {$right - $depth}] $row_low $right $row_high]
  }
  if {$bottom * $dbu > [$core yMin] + $dbu} {
    create_blockage -soft -region [list $column_low $bottom $column_high [expr {$bottom + $depth}]]
  }
  if {$top * $dbu < [$core yMax] - $dbu} {
    create_blockage -soft -region [list $column_low [expr {$top - $depth}] $column_high $top]
  }
}

# a 2 x 2 block of banks from its south-west corner, listed west to east in the lower row, then the upper
proc place_block {banks left bottom bank_width bank_height column_gap row_gap orientation} {
  set right [expr {$left + $bank_width + $column_gap}]
  set upper [expr {$bottom + $bank_height + $row_gap}]
  foreach name $banks location [list [list $left $bottom] [list $right $bottom] [list $left $upper] [list $right $upper]] {
    place_macro -macro_name $name -location $location -orientation $orientation -exact
  }
  keep_channels_clear $left $bottom $bank_width $bank_height $column_gap $row_gap
}

set arrangement $::env(BANK_ARRANGEMENT)
if {$arrangement eq "ends"} {
  # west leg: banks 0 to 3 in the north-west corner, port 0 (mirrored to the south-east corner) toward lanes 0 and 1
  place_block [list $bank(2) $bank(3) $bank(0) $bank(1)] $west [expr {$north - 2 * $height - $row_gap}] \
    $width $height $column_gap $row_gap MY

  # south leg: banks 4 to 7 in the south-east corner, port 0 (mirrored to the north-west corner) toward lanes 2 and 3
  place_block [list $bank(5) $bank(7) $bank(4) $bank(6)] [expr {$east - 2 * $width - $column_gap}] $south \
    $width $height $column_gap $row_gap MX
} elseif {$arrangement eq "elbow"} {
  # west leg: banks 0 to 3 just north of the elbow, port 0 facing south into it; the block's bottom is moved
  # down from the north edge by whole 6.9 um routing cells, to the first line above the south leg's core
  set elbow_north [expr {$north - ($north - $south) / 2}]
  set bottom [expr {$north - 2 * $height - $row_gap}]
  set bottom [expr {$bottom - 6.9 * floor(($bottom - $elbow_north) / 6.9)}]
  place_block [list $bank(2) $bank(3) $bank(0) $bank(1)] $west $bottom $width $height $column_gap $row_gap MY

  # south leg: banks 4 to 7 just east of the elbow, mirrored so that port 0's address pins face west into it
  # and its data pins face north, or west along the channel between the rows; turning the banks would lay
  # their met4 supply pins along the met5 straps
  set elbow_east [expr {$west + ($east - $west) / 2}]
  place_block [list $bank(5) $bank(7) $bank(4) $bank(6)] [expr {$elbow_east + $column_gap / 2}] $south \
    $width $height $column_gap $row_gap MX
} else {
  utl::error FLW 903 "BANK_ARRANGEMENT is ends or elbow, not $arrangement"
}

# context bank in the elbow's south-west corner, port 0 toward the elbow
place_macro -macro_name $bank(8) -location [list $west $south] -orientation R180 -exact

foreach number [array names bank] {
  [$block findInst $bank($number)] setPlacementStatus FIRM
}

# tie cells of the banks' unused inputs beside their pins, outside the bank and its 2 um row halo and inside
# the core; they were placed while the banks stood unturned, and the placer leaves them there, up to 480 um
# from a mirrored pin
set tie_gap [expr {round(5.0 * $dbu)}]
foreach number [lsort [array names bank]] {
  set inst [$block findInst $bank($number)]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set tie [$driver getInst]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set tie_width [[$tie getMaster] getWidth]
    set tie_height [[$tie getMaster] getHeight]
    set left [expr {[$box xMin] - $tie_gap - $tie_width}]
    set right [expr {[$box xMax] + $tie_gap}]
    set below [expr {[$box yMin] - $tie_gap - $tie_height}]
    set above [expr {[$box yMax] + $tie_gap}]

    # beside each of the bank's edges, as near the pin as the core allows; where the pin's own edge lies on the
    # core's, the tie goes round the bank's nearer corner
    set along_x [expr {min(max($x, [$core xMin]), [$core xMax] - $tie_width)}]
    set along_y [expr {min(max($y, [$core yMin]), [$core yMax] - $tie_height)}]
    set nearest ""
    foreach location [list [list $along_x $below] [list $along_x $above] [list $left $along_y] [list $right $along_y]] {
      lassign $location tie_x tie_y
      if {$tie_x < [$core xMin] || $tie_x + $tie_width > [$core xMax]
          || $tie_y < [$core yMin] || $tie_y + $tie_height > [$core yMax]} {
        continue
      }
      set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set place $location
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 977 "no place in the core beside [$inst getName] for the tie of [[$iterm getMTerm] getName]"
    }

    # on the nearest row and site, in the row's orientation, so that the grid check finds its rails
    lassign $place tie_x tie_y
    set row_found ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$tie_x < [$row_box xMin] || $tie_x + $tie_width > [$row_box xMax]} {
        continue
      }
      set offset [expr {abs([$row_box yMin] - $tie_y)}]
      if {$row_found eq "" || $offset < $row_offset} {
        set row_found $row
        set row_offset $offset
      }
    }
    if {$row_found eq ""} {
      utl::error FLW 979 "no row beside [$inst getName] for the tie of [[$iterm getMTerm] getName]"
    }
    set row_box [$row_found getBBox]
    set site_width [[$row_found getSite] getWidth]
    set tie_x [expr {[$row_box xMin] + $site_width * int(($tie_x - [$row_box xMin]) / $site_width)}]
    $tie setOrient [$row_found getOrient]
    $tie setLocation $tie_x [$row_box yMin]
    $tie setPlacementStatus PLACED
  }
}
