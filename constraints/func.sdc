set core_period 13.333
set hclk_period 20.0

set channelizer_budget 4.7
set symbol_budget 6.7
set ahb_budget 11.0

# scan ports carry no data here; the layout times them with the shift budget's share of the period (20 of 50 ns)
set test_budget [expr {0.4 * $core_period}]
