lassign $argv kit out top
set sources [lrange $argv 3 end]

proc kit_list {kit name} {
  set channel [open $kit/$name.list]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

set_thread_count 8

# slow corner first, since the first library sets the units; the macros' views last
foreach lib [concat [kit_list $kit cells_slow] [kit_list $kit design_lib]] {
  read_liberty $lib
}
foreach lef [concat [kit_list $kit tech_lef] [kit_list $kit cells_lef] [kit_list $kit design_lef]] {
  read_lef $lef
}

# flops that have a scan twin of the same drive, and no latch, enable flop or scan cell before the swap
set_dont_use {
  *probe* *lpflow*
  *__dfbb* *__dfrbp* *__dfrtn* *__dfsbp* *__dfxbp* *__edf*
  *__sdf* *__sedf* *__dlclkp* *__dlr* *__dlx*
}

# registers as written, each holding the value of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n hresetn}

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff constraints/cma_eq.sdc

# 5% more late derate than the layout's, so that sums get fast carry networks with room for placement
set_timing_derate -late -cell_delay 1.10

synthesize -effort high -stages $out/stages
report_results
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
write_netlist $out/$top.v
