kind = "block"
kit = "sky130hd"
cells = 80000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"

# 90 MHz grade: 5 mW per SRAM at full access at 75 MHz, scaled with the clock; power from the whole sustained workload run
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
workload = "test=workload"

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 20 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# channelizer, abutting neighbour
[[timing.port]]
name = ["ch_*"]
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

# symbol output to carrier-phase recovery
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

# AHB-Lite fabric across the die
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# 32 carriers per lane at 128 ksym/s at 75 MHz, scaled with the clock: 153.6 ksym/s at 90 MHz
[[goal]]
figure = "bench_carrier_ksps"
min = 153.6

# three symbol periods from a symbol's last input sample to its output
[[goal]]
figure = "bench_latency_symbols"
max = 3.0

# the outline of the 75 MHz grade, one layout for both grades
[[goal]]
figure = "die_area_um2"
max = 6560600.0

# power on the workload run at 90 MHz, with the SRAM allowance: the 75 MHz grade's 90 mW at the same energy per cycle
[[goal]]
figure = "power_mw"
max = 108.0
