set kit $::env(KIT)
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set label $::env(LABEL)
set ::env(SDC_MODE) func

proc kit_list {kit name} {
  set channel [open $kit/$name.list]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  return $items
}

# one corner in the session, so that no other corner's delays reach the model
define_corners $corner
foreach lib [concat [kit_list $kit cells_$corner] [kit_list $kit design_lib]] {
  read_liberty -corner $corner $lib
}
read_db $::env(DATABASE)
set design [[ord::get_db_block] getName]

# the constraints without the input driver, which the chip's driver replaces
set channel [open constraints/$design.sdc]
set constraints [read $channel]
close $channel
file mkdir $handoff/work
set undriven $handoff/work/$design.undriven.sdc
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints
if {[string first set_driving_cell $constraints] >= 0} {
  error "set_driving_cell is left in $undriven"
}
set channel [open $undriven w]
puts $channel $constraints
close $channel
set ::clock_tree_built 1
read_sdc $undriven

# the kit's extraction rules of this corner
source flow/layer_rc.tcl
set ::env(SPEF_DIR) $handoff/work
set extract_corners [list $corner $::env(RULES)]
source flow/extract.tcl
file rename -force $handoff/work/$corner.spef $handoff/${design}_$label.spef

# the model's setup and hold arcs carry the block's derates and its delay arcs don't, so the chip's cell derate
# completes those as for any cell
write_timing_model -corner $corner -library_name ${design}_$label $handoff/${design}_$label.lib
puts "corner $corner $label setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"
