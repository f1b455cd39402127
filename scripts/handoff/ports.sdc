source constraints/func.sdc

# clocks, ideal at the ports
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_propagated_clock [all_clocks]

# derates of the block
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells -quiet */sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ports at the clock edge, so that slack shows the block's share alone
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_in [concat [get_ports {ch_valid ch_i[*] ch_q[*] ch_tag[*] ch_sob ch_eob sym_ready core_rst_n}] $core_scan_in]
set core_out [concat [get_ports {ch_ready sym_valid sym_i[*] sym_q[*] sym_tag[*]}] $core_scan_out]
set fabric_in [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready scan_in[8] hresetn}]
set fabric_out [get_ports {ahb_rdata[*] ahb_readyout ahb_resp scan_out[8]}]
set_input_delay 0.0 -clock clk_core $core_in
set_input_delay 0.0 -clock hclk $fabric_in
set_output_delay 0.0 -clock clk_core $core_out
set_output_delay 0.0 -clock hclk $fabric_out

# exceptions of the block at its ports. The model folds the clock latency into its reset arcs, so the block's
# latency-free bound on the reset wires can't apply to it, and the resets are compared as recovery checks on their
# clocks, without hold as in the block.
set resets [get_ports {core_rst_n hresetn}]
set_false_path -hold -from $resets
# scan_out carries no data in functional mode
set_false_path -to [get_ports {scan_out[*]}]
