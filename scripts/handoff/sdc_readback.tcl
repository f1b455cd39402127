set kit $::env(KIT)
set mode $::env(SDC_MODE)
set failures 0

proc kit_list {kit name} {
  set channel [open $kit/$name.list]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

proc check {text passed} {
  global failures
  puts "[expr {$passed ? "pass" : "FAIL"}] $text"
  if {!$passed} {
    incr failures
  }
}

foreach lib [concat [kit_list $kit cells_slow] [kit_list $kit design_lib]] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# clocks of the mode
source constraints/$mode.sdc
foreach {name period} [list clk_core $core_period hclk $hclk_period] {
  set clock [get_clocks -quiet $name]
  set read [expr {$clock eq "" ? "missing" : [get_property $clock period]}]
  check "$mode clock $name period $read (mode file $period)" \
    [expr {$clock ne "" && abs($read - $period) < 1e-4 && [get_property $clock is_propagated]}]
}
check "$mode clocks [llength [all_clocks]] (2)" [expr {[llength [all_clocks]] == 2}]

# the same unconstrained ports and pins as in the source constraints
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
set findings [sta::redirect_string_end]
set channel [open $::env(FINDINGS)]
set source [read $channel]
close $channel
set found [lsort [split [string trim $findings] "\n"]]
set expected [lsort [split [string trim $source] "\n"]]
check "$mode check_setup [llength $found] lines (source [llength $expected])" [expr {$found eq $expected}]
foreach line $found {
  if {$line ni $expected} {
    puts "  new: $line"
  }
}
foreach line $expected {
  if {$line ni $found} {
    puts "  missing: $line"
  }
}

# slack against the router's reading of the source constraints
set channel [open $::env(REFERENCE)]
lassign [read $channel] - - - setup - hold
close $channel
set read_setup [worst_slack -max]
set read_hold [worst_slack -min]
set tolerance 0.010
check "$mode setup [format %.4f $read_setup] ns (router [format %.4f $setup])" \
  [expr {abs($read_setup - $setup) <= $tolerance}]
check "$mode hold [format %.4f $read_hold] ns (router [format %.4f $hold])" \
  [expr {abs($read_hold - $hold) <= $tolerance}]

exit [expr {$failures ? 1 : 0}]
