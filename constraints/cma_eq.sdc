set mode func
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
source constraints/$mode.sdc

# the layout leaves scan_en free in func mode, so that shift paths get hold repair
set scan_en_free [expr {[info exists ::env(SDC_SCAN_EN_FREE)] && $::env(SDC_SCAN_EN_FREE)}]

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they get twice the derate
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# test controls
if {$mode eq "shift"} {
  # shift mode: scan enabled and the reset synchronizers bypassed
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # functional mode: test_mode low keeps the reset synchronizers in the path
  set_case_analysis 0 [get_ports test_mode]
  if {!$scan_en_free} {
    # functional mode: scan shift off
    set_case_analysis 0 [get_ports scan_en]
  }
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival hclk]

# channelizer input, clk_core
set channelizer_in [get_ports {ch_valid ch_i[*] ch_q[*] ch_tag[*] ch_sob ch_eob}]
set_input_delay {*}$core -max $channelizer_budget $channelizer_in
set_input_delay {*}$core -min 0.0 $channelizer_in
set_output_delay {*}$core -max $channelizer_budget [get_ports ch_ready]
set_output_delay {*}$core -min 0.0 [get_ports ch_ready]

# symbol output, clk_core
set symbol_out [get_ports {sym_valid sym_i[*] sym_q[*] sym_tag[*]}]
set_input_delay {*}$core -max $symbol_budget [get_ports sym_ready]
set_input_delay {*}$core -min 0.0 [get_ports sym_ready]
set_output_delay {*}$core -max $symbol_budget $symbol_out
set_output_delay {*}$core -min 0.0 $symbol_out

# AHB-Lite slave, hclk
set ahb_in [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set ahb_out [get_ports {ahb_rdata[*] ahb_readyout ahb_resp}]
set_input_delay {*}$fabric -max $ahb_budget $ahb_in
set_input_delay {*}$fabric -min 0.0 $ahb_in
set_output_delay {*}$fabric -max $ahb_budget $ahb_out
set_output_delay {*}$fabric -min 0.0 $ahb_out

# scan chains: 0 to 7 on clk_core, 8 on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $test_budget $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_input_delay {*}$fabric -max $test_budget [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$core -max $test_budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$fabric -max $test_budget [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[8]}]
if {$mode ne "shift"} {
  # scan_out carries no data in functional mode: the chains move only while scan_en is high
  set_false_path -to [get_ports {scan_out[*]}]
}
if {$scan_en_free} {
  set_input_delay {*}$core -max $test_budget [get_ports scan_en]
  set_input_delay {*}$core -min 0.0 [get_ports scan_en]
  set_input_delay {*}$fabric -max $test_budget -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric -min 0.0 -add_delay [get_ports scan_en]
}

# resets, asynchronous
set resets [get_ports {core_rst_n hresetn}]
# the reset pins are asynchronous: half a core period bounds their wire to the synchronizers, and no hold applies
set_max_delay -ignore_clock_latency [expr {$core_period / 2}] -from $resets
set_false_path -hold -from $resets

# crossings between clk_core and hclk
set crossing_bound [expr {min($core_period, $hclk_period)}]
# two-stage synchronizers and held bridge registers: the data settles within the faster period, long before the synchronized handshake samples it
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks clk_core]
# the handshake holds the data while it is sampled, so no hold check applies across the clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# slew limit of the kit's cells; the SRAM address and mask pins get 0.15 ns from the flow's Liberty copy
set_max_transition 1.5 [current_design]
