source [file join [file dirname [info script]] spare_cells.tcl]
spare_tie_padding

# decoupling cells in the whitespace before detailed routing, placed where the grid drops most
# The target is ten times the capacitance that the logic switches in a cycle (1.9 nF). Each cell's value is
# its two gates' area at 8.3 fF/um2.
analyze_power_grid -net VDD
insert_decap -target_cap 1900 -net VDD -cells {
  sky130_fd_sc_hd__decap_12 0.0558
  sky130_fd_sc_hd__decap_8 0.0341
  sky130_fd_sc_hd__decap_6 0.0232
  sky130_fd_sc_hd__decap_4 0.0124
  sky130_fd_sc_hd__decap_3 0.0070
}
global_connect

set count 0
set capacitance 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {__decap_(\d+)$} [[$inst getMaster] getName] -> size]} {
    incr count
    set capacitance [expr {$capacitance + [dict get {3 0.0070 4 0.0124 6 0.0232 8 0.0341 12 0.0558} $size]}]
  }
}
utl::info FLW 960 "decoupling: $count cells, [format %.0f $capacitance] pF"
