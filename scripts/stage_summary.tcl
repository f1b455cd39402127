# one line of figures for a saved stage: cells, buffers, setup at ss, hold at ff and power at ss,
# with wires estimated from placement
set kit $::env(KIT)
proc kit_list {kit name} {
  set channel [open $kit/$name.list]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [kit_list $kit cells_$corner] [kit_list $kit design_lib]] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc constraints/cma_eq.sdc
source flow/layer_rc.tcl
estimate_parasitics -placement

set cells 0
set buffers 0
set delays 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__(fill|tap|decap)} $master]} {
    continue
  }
  incr cells
  if {[regexp {__(buf|clkbuf)_} $master]} {
    incr buffers
  } elseif {[regexp {__(dlygate|clkdlybuf|dlymetal)} $master]} {
    incr delays
  }
}
set power [lindex [sta::design_power [sta::find_corner slow]] 3]
puts [format "stage_summary cells %d buffers %d delay_cells %d setup_ss %.3f hold_ff %.3f power_ss_mw %.2f" \
  $cells $buffers $delays [worst_slack -max -corner slow] [worst_slack -min -corner fast] [expr {$power * 1000}]]
