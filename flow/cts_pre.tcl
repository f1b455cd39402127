source [file join [file dirname [info script]] spare_cells.tcl]
spare_tie_padding

# clock gates to the centre of their sinks' clock pins, so that each gated branch starts beside its sinks;
# pins rather than cells, because a macro gate's one sink is the SRAM's clock pin
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 940 "$moved clock gates moved to the centre of their sinks"
detailed_placement
