set kit $::env(KIT)
set handoff $::env(HANDOFF)
set mode $::env(SDC_MODE)

proc kit_list {kit name} {
  set channel [open $kit/$name.list]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

define_corners slow
foreach lib [concat [kit_list $kit cells_slow] [kit_list $kit design_lib]] {
  read_liberty -corner slow $lib
}
read_db $::env(DATABASE)
set design [[ord::get_db_block] getName]
set name $::env(SDC_NAME)

# the mode as the timer holds it once the tree is built, with port delays against the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
write_sdc $handoff/$name.sdc

# what the timer finds unconstrained in the source, which the read-back must find again and no more
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
set findings [sta::redirect_string_end]
set channel [open $handoff/work/sdc_$name.check w]
puts -nonewline $channel $findings
close $channel

# slack with the slow corner's parasitics, for the read-back to match
read_spef -corner slow $::env(SPEF)
set channel [open $handoff/work/sdc_$name.txt w]
puts $channel "mode $mode setup [format %.4f [worst_slack -max]] hold [format %.4f [worst_slack -min]]"
close $channel
