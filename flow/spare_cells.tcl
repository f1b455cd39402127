# one spare group: role, then master; the roles end each cell's name (spare_g<number>_<role>)
set ::spare_prefix spare_
set ::spare_cells {
  tie sky130_fd_sc_hd__conb_1
  inv sky130_fd_sc_hd__inv_2
  buf sky130_fd_sc_hd__buf_2
  buf_strong sky130_fd_sc_hd__buf_8
  nand2 sky130_fd_sc_hd__nand2_2
  nor2 sky130_fd_sc_hd__nor2_2
  nand4 sky130_fd_sc_hd__nand4_1
  aoi sky130_fd_sc_hd__a21oi_2
  mux sky130_fd_sc_hd__mux2_2
  xor sky130_fd_sc_hd__xor2_1
  delay sky130_fd_sc_hd__dlygate4sd3_1
  flop sky130_fd_sc_hd__sdfrtp_1
}

# npc.2: the tie cell keeps a site clear on each side at every legalization
proc spare_tie_padding {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}
