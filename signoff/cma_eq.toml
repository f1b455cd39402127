include = "signoff/cma_eq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/cma_eq.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cma_eq.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cma_eq.sdc"]
vars = { SDC_MODE = "shift" }

# the flow's LEF copy gives every input pin a gate area, so that antenna repair protects them
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# scan ports carry no data in func mode; the layout times them with the shift budget's share of the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.333]
output_ns = [0.0, 5.333]

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/wmask0*"]
reason = "the typical-only Liberty limits these pins to 0.04 ns, which no cell meets at ss; the flow's Liberty copy holds them to 0.15 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into nine chains after the first global placement; scan_out is tied low in the RTL"

# AHB bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bridge_request*"]
to = ["u_bridge_core.u_request_sync.stage1*"]
reason = "four-phase request from hclk, through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.bridge_acknowledge*"]
to = ["u_ahb_slave.u_acknowledge_sync.stage1*"]
reason = "four-phase acknowledge from clk_core, through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2*"]
to = ["u_ahb_slave.u_core_reset_sync.stage1*"]
reason = "the core's reset state, through a two-stage synchronizer, so that the slave answers ERROR while the core is in reset"

# held bridge registers
[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_address*", "u_ahb_slave.bridge_write*", "u_ahb_slave.bridge_write_data*"]
reason = "loaded only while the handshake is idle and held until it is idle again; the core takes them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.bridge_read_data*"]
reason = "loaded before the acknowledge rises and held while it is high; the slave takes it on its synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through two-stage reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the reset pins are held still while the chains shift"
