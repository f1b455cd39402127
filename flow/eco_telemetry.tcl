# release 1.1 on the routed 1.0 database: the telemetry registers and their cones from the
# resynthesized netlist, the fourth global word in the read path, scan, repair of the new nets,
# incremental routing and fill; no 1.0 cell moves
proc kit_list {name} {
  set channel [open $::env(KIT)/$name.list]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [kit_list cells_$corner] [kit_list design_lib]] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
source flow/layer_rc.tcl
source scripts/eco_cones.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS)
set old_insts [$block getInsts]
set old_nets [$block getNets]
foreach inst $old_insts {
  set old_name([$inst getName]) 1
}

global_route -start_incremental

# new registers and their cones, and the read path
set scan_twin {
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
}
lassign [eco::telemetry $::env(NETLIST) $scan_twin] created touched_nets
set registers $eco::registers

# scan: each group of new flops joins the clk_core chain link nearest to it
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[regexp {dlclkp} [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set new_flops {}
foreach inst $created {
  if {[regexp {__sdf} [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
set old_scan {}
foreach {name inst} $registers {
  if {[regexp {__sdf} [[$inst getMaster] getName]] && [clock_root $inst] eq "clk_core"} {
    lappend old_scan $inst
  }
}
foreach flop $new_flops {
  set place [eco::center $flop]
  set nearest [lindex $old_scan 0]
  foreach inst $old_scan {
    if {[distance [eco::center $inst] $place] < [distance [eco::center $nearest] $place]} {
      set nearest $inst
    }
  }
  [$flop findITerm SCE] connect [[$nearest findITerm SCE] getNet]
}

set groups {}
foreach flop $new_flops {
  set joined -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    foreach member [lindex $groups $index] {
      if {[distance [eco::center $member] [eco::center $flop]] < 150000} {
        set joined $index
      }
    }
  }
  if {$joined < 0} {
    lappend groups [list $flop]
  } else {
    lset groups $joined [concat [lindex $groups $joined] [list $flop]]
  }
}

set stitch_report {}
foreach group $groups {
  set points {}
  foreach flop $group {
    lappend points [eco::center $flop]
  }
  set middle [eco::mean $points]
  set next ""
  foreach inst $old_scan {
    if {$next eq "" || [distance [eco::center $inst] $middle] < [distance [eco::center $next] $middle]} {
      set next $inst
    }
  }
  set link [[$next findITerm SCD] getNet]
  set from [eco::center $next]
  foreach iterm [$link getITerms] {
    if {[$iterm isOutputSignal]} {
      set from [eco::center [$iterm getInst]]
    }
  }
  set order {}
  set left $group
  while {[llength $left] > 0} {
    set best [lindex $left 0]
    foreach flop $left {
      if {[distance [eco::center $flop] $from] < [distance [eco::center $best] $from]} {
        set best $flop
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set from [eco::center $best]
  }
  [[lindex $order 0] findITerm SCD] connect $link
  for {set index 1} {$index < [llength $order]} {incr index} {
    [[lindex $order $index] findITerm SCD] connect [[[lindex $order [expr {$index - 1}]] findITerm Q] getNet]
  }
  set last [[[lindex $order end] findITerm Q] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $last
  lappend touched_nets $link
  lappend stitch_report "[llength $order] flops before [$next getName]"
}
utl::info FLW 971 "eco: scan [join $stitch_report {; }]"

# room for the new cells: fill and decap within a few sites of each are taken out, and put back
# after routing wherever no new cell took their place
set spacers {}
foreach inst $old_insts {
  if {[regexp {__(fill|decap)_} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend spacers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set row_height 2720
set new_area 0
foreach inst $created {
  set box [$inst getBBox]
  set new_area [expr {$new_area + double([$box getDX]) * [$box getDY]}]
}

# windows grow until they hold six times the new cells' area, so that the new cells can spread out
# and leave routing tracks to the 1.0 nets around them
set margin 10000
set rows 2
while {1} {
  array unset taken
  array set taken {}
  set free_area 0
  foreach inst $created {
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $margin}]
    set x_high [expr {[$box xMax] + $margin}]
    foreach row [dict keys $spacers] {
      if {$row < [$box yMin] - $rows * $row_height || $row > [$box yMin] + $rows * $row_height} {
        continue
      }
      foreach spacer [dict get $spacers $row] {
        lassign $spacer low high found
        if {$high > $x_low && $low < $x_high && ![info exists taken([$found getName])]} {
          set taken([$found getName]) $spacer
          set free_area [expr {$free_area + double($high - $low) * $row_height}]
        }
      }
    }
  }
  if {$free_area >= 6 * $new_area} {
    break
  }
  incr margin 10000
  incr rows 2
}
set removed {}
foreach name [lsort [array names taken]] {
  set inst [lindex $taken($name) 2]
  lappend removed [list $name [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
  odb::dbInst_destroy $inst
}
utl::info FLW 972 "eco: [llength $removed] fill and decap cells taken out around the new cells"

# legalization of the new cells alone
proc hold_old {status} {
  foreach inst $::old_insts_kept {
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}
set old_insts_kept {}
foreach inst [$block getInsts] {
  if {[info exists old_name([$inst getName])]} {
    lappend old_insts_kept $inst
  }
}
hold_old LOCKED
set_placement_padding -instances [lmap inst $created {sta::db_inst_to_sta $inst}] -left 1 -right 1
detailed_placement

# each new clock gate drives its counter's flops through a clock buffer at their centre, since the
# gate alone leaves their clock pins near 300 ps at typical
foreach inst $created {
  if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  set points {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      lappend points [eco::center [$iterm getInst]]
    }
  }
  set leaf [eco::new_net "[$inst getName]_leaf"]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf
  }
  lappend created [eco::gate clkbuf_16 "[$inst getName]_buffer" [list A $gated X $leaf] [eco::mean $points]]
}

proc new_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists ::old_name([$inst getName])]} {
      lappend found $inst
    }
  }
  return $found
}

# the signal nets on an instance's pins
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# 1 keeps repair off every 1.0 cell and net, 0 lets go again
proc hold_old_logic {flag} {
  foreach inst $::old_insts_kept {
    $inst setDoNotTouch $flag
  }
  foreach net $::old_nets {
    $net setDoNotTouch $flag
  }
}

# ends the incremental global route, and routes the given nets again from scratch in detail
proc reroute {nets} {
  global_route -end_incremental
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $::reports/eco_telemetry_route_drc.rpt -verbose 1
}

# repair of the new nets alone: every 1.0 cell and net is left as it is
proc repair_new {setup_margin hold_margin} {
  hold_old_logic 1
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  hold_old_logic 0
}

# incremental routing of every net whose pins changed: the 1.0 nets that new cells load, and the new nets
proc route_new {} {
  foreach net $::old_nets {
    set ::old_net_name([$net getName]) 1
  }
  set nets $::touched_nets
  foreach inst [new_insts] {
    foreach net [signal_nets $inst] {
      lappend nets $net
      if {[info exists ::old_net_name([$net getName])]} {
        lappend ::touched_nets $net
      }
    }
  }
  set ::touched_nets [lsort -unique $::touched_nets]
  reroute $nets
}

# placement estimates read these wires short, so setup is repaired with a wide margin
estimate_parasitics -placement
repair_new 2.0 0.1
route_new

# the routed eco with the kit's extraction; the new cells that still miss setup are sized up in place
# and only their nets are routed again
set extract_corners {slow max fast min}
source flow/extract.tcl
utl::info FLW 974 "eco: routed, setup [format %.3f [worst_slack -max -corner slow]] ns at ss, hold [format %.3f [worst_slack -min -corner fast]] ns at ff"
set before {}
foreach inst [new_insts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
hold_old_logic 1
repair_timing -setup -setup_margin 0.2 -sequence size
detailed_placement
hold_old_logic 0
set resized_nets {}
foreach inst [new_insts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend resized_nets {*}[signal_nets $inst]
  }
}
reroute $resized_nets
source flow/extract.tcl
utl::info FLW 974 "eco: sized, [llength [lsort -unique $resized_nets]] nets routed again, setup [format %.3f [worst_slack -max -corner slow]] ns at ss, hold [format %.3f [worst_slack -min -corner fast]] ns at ff"
hold_old PLACED
set_placement_padding -instances [lmap inst [new_insts] {sta::db_inst_to_sta $inst}] -left 0 -right 0

# antennas of the rerouted nets
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas
  detailed_route -output_drc $reports/eco_telemetry_route_drc.rpt -verbose 1
}

# fill and decap back where no new cell stands, new fill in the rest
set added [new_insts]
set kept 0
set lost {}
foreach spacer $removed {
  lassign $spacer name cell_master orient x y
  set master [$db findMaster $cell_master]
  set x_high [expr {$x + [$master getWidth]}]
  set y_high [expr {$y + [$master getHeight]}]
  set free 1
  foreach inst $added {
    set box [$inst getBBox]
    if {[$box xMin] < $x_high && [$box xMax] > $x && [$box yMin] < $y_high && [$box yMax] > $y} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  } else {
    lappend lost $spacer
  }
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(OUTPUT)

# what changed
set channel [open $reports/eco_telemetry_changes.txt w]
puts $channel "added [llength $added]"
foreach inst $added {
  puts $channel "  added [$inst getName] [[$inst getMaster] getName]"
}
puts $channel "removed [llength $lost]"
foreach spacer $lost {
  puts $channel "  removed [lindex $spacer 0] [lindex $spacer 1]"
}
puts $channel "restored [expr {$kept}]"
puts $channel "rerouted [llength $touched_nets]"
foreach net $touched_nets {
  puts $channel "  rerouted [$net getName]"
}
close $channel
utl::info FLW 973 "eco: [llength $added] cells added before fill, [llength $lost] fill and decap cells removed, $kept put back, [llength $touched_nets] 1.0 nets rerouted"
