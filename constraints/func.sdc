# clk_core follows the grade: the layout is built for cma_eq_90, and sign-off of cma_eq sets CORE_PERIOD to 13.333
set core_period 11.111
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set hclk_period 20.0

set channelizer_budget 4.7
set symbol_budget 6.7
set ahb_budget 11.0

# scan ports carry no data here; both grades time them with the 75 MHz share of the shift budget (0.4 of 13.333 ns)
set test_budget 5.333
