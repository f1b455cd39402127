# scan paths of a database: buffers between each flop's output and the next flop's scan input,
# the straight length of every link, and the longest jump
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set buffers {}
set links 0
set length 0.0
set longest 0.0
set flops 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || ![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  set net [$scan_input getNet]

  # walk back through single-input cells to the previous flop or a port
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      set source ""
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set source ""
      break
    }
    set source [$driver getInst]
    if {[string match sky130_fd_sc_hd__sdf* [[$source getMaster] getName]]} {
      break
    }
    dict set buffers [$source getName] [regexp {__(dlygate|dlymetal|clkdlybuf)} [[$source getMaster] getName]]
    set net "NULL"
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$source eq ""} {
    continue
  }
  lassign [center $inst] x1 y1
  lassign [center $source] x0 y0
  set step [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  set length [expr {$length + $step}]
  set longest [expr {max($longest, $step)}]
  incr links
}
set delays 0
dict for {name delay} $buffers {
  incr delays $delay
}
puts [format "scan_report flops %d links %d buffers %d delay_cells %d length_mm %.2f longest_um %.1f" \
  $flops $links [dict size $buffers] $delays [expr {$length / 1000.0}] $longest]
