set core_period 50.0
set hclk_period 50.0

set channelizer_budget 20.0
set symbol_budget 20.0
set ahb_budget 20.0
set test_budget 20.0
