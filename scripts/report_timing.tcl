set kit $::env(KIT)
set database $::env(DATABASE)
set mode $::env(SDC_MODE)
set report $::env(REPORT)
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}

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
read_db $database
read_sdc constraints/cma_eq.sdc
source flow/layer_rc.tcl
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  set extract_corners {slow max fast min}
  source flow/extract.tcl
} else {
  estimate_parasitics -placement
}

set setup [worst_slack -max -corner slow]
set total [total_negative_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
set channel [open $report w]
puts $channel "mode $mode setup_wns [format %.3f [expr {min(0, $setup)}]] setup_worst [format %.3f $setup] setup_tns [format %.3f $total] hold_worst_fast [format %.3f $hold]"
close $channel
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
