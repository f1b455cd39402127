# die outline: the corner of the north-east notch is the vertex off the bounding box
source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [outline::notch_corner $block] ::notch_x ::notch_y

# a pin every 5 um from 20 um off the notch's corner, on the tracks of its layer
proc notch_pins {edge names} {
  set notch_x $::notch_x
  set notch_y $::notch_y
  set step 5.0
  set along 20.0
  foreach name $names {
    if {$edge eq "west"} {
      set y [expr {0.34 + 0.68 * round(($notch_y + $along - 0.34) / 0.68)}]
      place_pin -pin_name $name -layer met3 -location [list [expr {$notch_x - 0.5}] $y] -pin_size {1.0 0.3}
    } else {
      set x [expr {0.23 + 0.46 * round(($notch_x + $along - 0.23) / 0.46)}]
      place_pin -pin_name $name -layer met2 -location [list $x [expr {$notch_y - 0.5}]] -pin_size {0.14 1.0}
    }
    set along [expr {$along + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# channelizer input on the notch's inner edges; the neighbour's output buffer fills the notch
# west inner edge, northward from the corner
notch_pins west [concat ch_valid ch_ready ch_sob ch_eob [bus ch_tag 7]]
# south inner edge, eastward from the corner
notch_pins south [concat [bus ch_i 10] [bus ch_q 10]]

# the edge regions follow the SRAMs: bank 8 in the elbow's south-west corner, the west bank block above the
# elbow and the south bank block east of it (found as the SRAMs wholly north of, or wholly east of, the corner)
set west_block_bottom ""
set south_block_left ""
set bank8_top ""
set bank8_right ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  if {$bottom >= $::notch_y} {
    set west_block_bottom [expr {$west_block_bottom eq "" ? $bottom : min($west_block_bottom, $bottom)}]
  } elseif {$left >= $::notch_x} {
    set south_block_left [expr {$south_block_left eq "" ? $left : min($south_block_left, $left)}]
  } else {
    set bank8_top [expr {[$box yMax] / double($dbu)}]
    set bank8_right [expr {[$box xMax] / double($dbu)}]
  }
}
if {"" in [list $west_block_bottom $south_block_left $bank8_top $bank8_right]} {
  utl::error FLW 907 "the pin regions need bank 8 and both bank blocks placed"
}
proc region {edge from to} {
  return [format "%s:%.0f-%.0f" $edge $from $to]
}

# symbol output on the west edge, beside the elbow: from 40 um above bank 8 to 130 um below the west block
set_io_pin_constraint -pin_names [concat sym_valid sym_ready [bus sym_i 12] [bus sym_q 12] [bus sym_tag 7]] \
  -region [region left [expr {$bank8_top + 40}] [expr {$west_block_bottom - 130}]]

# south edge, west of the south bank block: AHB-Lite with its clock and reset from 30 um east of the context
# bank, 440 um long, then test, clk_core and its reset, ending 40 um short of the south block
set ahb [concat hclk hresetn ahb_sel [bus ahb_addr 14] [bus ahb_trans 2] ahb_write [bus ahb_size 3] [bus ahb_wdata 32] ahb_ready [bus ahb_rdata 32] ahb_readyout ahb_resp]
set ahb_from [expr {$bank8_right + 30}]
set test_from [expr {$ahb_from + 440}]
set_io_pin_constraint -pin_names $ahb -region [region bottom $ahb_from $test_from]
set_io_pin_constraint -pin_names [concat clk_core core_rst_n scan_en test_mode [bus scan_in 9] [bus scan_out 9]] \
  -region [region bottom $test_from [expr {$south_block_left - 40}]]
utl::info FLW 908 "pin regions: sym_* [region left [expr {$bank8_top + 40}] [expr {$west_block_bottom - 130}]], ahb_* [region bottom $ahb_from $test_from], clk_core and test [region bottom $test_from [expr {$south_block_left - 40}]]"
