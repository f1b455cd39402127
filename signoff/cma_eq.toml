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
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the typical-only Liberty limits these pins to 0.04 ns, which no cell meets at ss; the flow's Liberty copy holds them to 0.15 ns"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "the slave takes a transfer on HTRANS[1] alone, so sequential and non-sequential transfers are handled alike and BUSY as IDLE"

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

# feed points: the chip grid's met5 straps (100 um pitch, VDD on y = 50 um + k 100 um, VSS on y = 100 um + k 100 um)
# cross the block's met4 straps there and lie on its met5 straps over the SRAMs; made by scripts/power_sources.tcl
[power]
sources.VDD = [
  ["met4", 540.520, 50.000],
  ["met4", 594.920, 50.000],
  ["met4", 649.320, 50.000],
  ["met4", 703.720, 50.000],
  ["met4", 758.120, 50.000],
  ["met4", 812.520, 50.000],
  ["met4", 866.920, 50.000],
  ["met4", 921.320, 50.000],
  ["met4", 975.720, 50.000],
  ["met4", 1030.120, 50.000],
  ["met4", 1084.520, 50.000],
  ["met4", 1138.920, 50.000],
  ["met4", 1193.320, 50.000],
  ["met4", 1247.720, 50.000],
  ["met4", 1302.120, 50.000],
  ["met4", 1356.520, 50.000],
  ["met4", 1410.920, 50.000],
  ["met4", 1465.320, 50.000],
  ["met4", 1519.720, 50.000],
  ["met4", 2063.720, 50.000],
  ["met5", 282.390, 100.000],
  ["met5", 2019.120, 100.000],
  ["met4", 540.520, 150.000],
  ["met4", 594.920, 150.000],
  ["met4", 649.320, 150.000],
  ["met4", 703.720, 150.000],
  ["met4", 758.120, 150.000],
  ["met4", 812.520, 150.000],
  ["met4", 866.920, 150.000],
  ["met4", 921.320, 150.000],
  ["met4", 975.720, 150.000],
  ["met4", 1030.120, 150.000],
  ["met4", 1084.520, 150.000],
  ["met4", 1138.920, 150.000],
  ["met4", 1193.320, 150.000],
  ["met4", 1247.720, 150.000],
  ["met4", 1302.120, 150.000],
  ["met4", 1356.520, 150.000],
  ["met4", 1410.920, 150.000],
  ["met4", 1465.320, 150.000],
  ["met4", 1519.720, 150.000],
  ["met4", 2063.720, 150.000],
  ["met5", 282.390, 200.000],
  ["met5", 2019.120, 200.000],
  ["met4", 540.520, 250.000],
  ["met4", 594.920, 250.000],
  ["met4", 649.320, 250.000],
  ["met4", 703.720, 250.000],
  ["met4", 758.120, 250.000],
  ["met4", 812.520, 250.000],
  ["met4", 866.920, 250.000],
  ["met4", 921.320, 250.000],
  ["met4", 975.720, 250.000],
  ["met4", 1030.120, 250.000],
  ["met4", 1084.520, 250.000],
  ["met4", 1138.920, 250.000],
  ["met4", 1193.320, 250.000],
  ["met4", 1247.720, 250.000],
  ["met4", 1302.120, 250.000],
  ["met4", 1356.520, 250.000],
  ["met4", 1410.920, 250.000],
  ["met4", 1465.320, 250.000],
  ["met4", 1519.720, 250.000],
  ["met4", 2063.720, 250.000],
  ["met5", 282.390, 300.000],
  ["met5", 2019.120, 300.000],
  ["met4", 540.520, 350.000],
  ["met4", 594.920, 350.000],
  ["met4", 649.320, 350.000],
  ["met4", 703.720, 350.000],
  ["met4", 758.120, 350.000],
  ["met4", 812.520, 350.000],
  ["met4", 866.920, 350.000],
  ["met4", 921.320, 350.000],
  ["met4", 975.720, 350.000],
  ["met4", 1030.120, 350.000],
  ["met4", 1084.520, 350.000],
  ["met4", 1138.920, 350.000],
  ["met4", 1193.320, 350.000],
  ["met4", 1247.720, 350.000],
  ["met4", 1302.120, 350.000],
  ["met4", 1356.520, 350.000],
  ["met4", 1410.920, 350.000],
  ["met4", 1465.320, 350.000],
  ["met4", 1519.720, 350.000],
  ["met4", 2063.720, 350.000],
  ["met5", 282.390, 400.000],
  ["met5", 2019.120, 400.000],
  ["met4", 50.920, 450.000],
  ["met4", 105.320, 450.000],
  ["met4", 159.720, 450.000],
  ["met4", 214.120, 450.000],
  ["met4", 268.520, 450.000],
  ["met4", 322.920, 450.000],
  ["met4", 377.320, 450.000],
  ["met4", 431.720, 450.000],
  ["met4", 486.120, 450.000],
  ["met4", 540.520, 450.000],
  ["met4", 594.920, 450.000],
  ["met4", 649.320, 450.000],
  ["met4", 703.720, 450.000],
  ["met4", 758.120, 450.000],
  ["met4", 812.520, 450.000],
  ["met4", 866.920, 450.000],
  ["met4", 921.320, 450.000],
  ["met4", 975.720, 450.000],
  ["met4", 1030.120, 450.000],
  ["met4", 1084.520, 450.000],
  ["met4", 1138.920, 450.000],
  ["met4", 1193.320, 450.000],
  ["met4", 1247.720, 450.000],
  ["met4", 1302.120, 450.000],
  ["met4", 1356.520, 450.000],
  ["met4", 1410.920, 450.000],
  ["met4", 1465.320, 450.000],
  ["met4", 1519.720, 450.000],
  ["met4", 1574.120, 450.000],
  ["met4", 1628.520, 450.000],
  ["met4", 1682.920, 450.000],
  ["met4", 1737.320, 450.000],
  ["met4", 1791.720, 450.000],
  ["met4", 1846.120, 450.000],
  ["met4", 1900.520, 450.000],
  ["met4", 1954.920, 450.000],
  ["met4", 2009.320, 450.000],
  ["met4", 2063.720, 450.000],
  ["met4", 2118.120, 450.000],
  ["met4", 2172.520, 450.000],
  ["met4", 2226.920, 450.000],
  ["met4", 2281.320, 450.000],
  ["met4", 2335.720, 450.000],
  ["met4", 2390.120, 450.000],
  ["met4", 2444.520, 450.000],
  ["met4", 2498.920, 450.000],
  ["met4", 2553.320, 450.000],
  ["met5", 2019.120, 500.000],
  ["met4", 50.920, 550.000],
  ["met4", 105.320, 550.000],
  ["met4", 159.720, 550.000],
  ["met4", 214.120, 550.000],
  ["met4", 268.520, 550.000],
  ["met4", 322.920, 550.000],
  ["met4", 377.320, 550.000],
  ["met4", 431.720, 550.000],
  ["met4", 486.120, 550.000],
  ["met4", 540.520, 550.000],
  ["met4", 594.920, 550.000],
  ["met4", 649.320, 550.000],
  ["met4", 703.720, 550.000],
  ["met4", 758.120, 550.000],
  ["met4", 812.520, 550.000],
  ["met4", 866.920, 550.000],
  ["met4", 921.320, 550.000],
  ["met4", 975.720, 550.000],
  ["met4", 1030.120, 550.000],
  ["met4", 1084.520, 550.000],
  ["met4", 1138.920, 550.000],
  ["met4", 1193.320, 550.000],
  ["met4", 1247.720, 550.000],
  ["met4", 1302.120, 550.000],
  ["met4", 1356.520, 550.000],
  ["met4", 1410.920, 550.000],
  ["met4", 1465.320, 550.000],
  ["met4", 1519.720, 550.000],
  ["met4", 2063.720, 550.000],
  ["met5", 2019.120, 600.000],
  ["met4", 50.920, 650.000],
  ["met4", 105.320, 650.000],
  ["met4", 159.720, 650.000],
  ["met4", 214.120, 650.000],
  ["met4", 268.520, 650.000],
  ["met4", 322.920, 650.000],
  ["met4", 377.320, 650.000],
  ["met4", 431.720, 650.000],
  ["met4", 486.120, 650.000],
  ["met4", 540.520, 650.000],
  ["met4", 594.920, 650.000],
  ["met4", 649.320, 650.000],
  ["met4", 703.720, 650.000],
  ["met4", 758.120, 650.000],
  ["met4", 812.520, 650.000],
  ["met4", 866.920, 650.000],
  ["met4", 921.320, 650.000],
  ["met4", 975.720, 650.000],
  ["met4", 1030.120, 650.000],
  ["met4", 1084.520, 650.000],
  ["met4", 1138.920, 650.000],
  ["met4", 1193.320, 650.000],
  ["met4", 1247.720, 650.000],
  ["met4", 1302.120, 650.000],
  ["met4", 1356.520, 650.000],
  ["met4", 1410.920, 650.000],
  ["met4", 1465.320, 650.000],
  ["met4", 1519.720, 650.000],
  ["met4", 2063.720, 650.000],
  ["met5", 2019.120, 700.000],
  ["met4", 50.920, 750.000],
  ["met4", 105.320, 750.000],
  ["met4", 159.720, 750.000],
  ["met4", 214.120, 750.000],
  ["met4", 268.520, 750.000],
  ["met4", 322.920, 750.000],
  ["met4", 377.320, 750.000],
  ["met4", 431.720, 750.000],
  ["met4", 486.120, 750.000],
  ["met4", 540.520, 750.000],
  ["met4", 594.920, 750.000],
  ["met4", 649.320, 750.000],
  ["met4", 703.720, 750.000],
  ["met4", 758.120, 750.000],
  ["met4", 812.520, 750.000],
  ["met4", 866.920, 750.000],
  ["met4", 921.320, 750.000],
  ["met4", 975.720, 750.000],
  ["met4", 1030.120, 750.000],
  ["met4", 1084.520, 750.000],
  ["met4", 1138.920, 750.000],
  ["met4", 1193.320, 750.000],
  ["met4", 1247.720, 750.000],
  ["met4", 1302.120, 750.000],
  ["met4", 1356.520, 750.000],
  ["met4", 1410.920, 750.000],
  ["met4", 1465.320, 750.000],
  ["met4", 1519.720, 750.000],
  ["met4", 2063.720, 750.000],
  ["met5", 2019.120, 800.000],
  ["met4", 50.920, 850.000],
  ["met4", 105.320, 850.000],
  ["met4", 159.720, 850.000],
  ["met4", 214.120, 850.000],
  ["met4", 268.520, 850.000],
  ["met4", 322.920, 850.000],
  ["met4", 377.320, 850.000],
  ["met4", 431.720, 850.000],
  ["met4", 486.120, 850.000],
  ["met4", 540.520, 850.000],
  ["met4", 594.920, 850.000],
  ["met4", 649.320, 850.000],
  ["met4", 703.720, 850.000],
  ["met4", 758.120, 850.000],
  ["met4", 812.520, 850.000],
  ["met4", 866.920, 850.000],
  ["met4", 921.320, 850.000],
  ["met4", 975.720, 850.000],
  ["met4", 1030.120, 850.000],
  ["met4", 1084.520, 850.000],
  ["met4", 1138.920, 850.000],
  ["met4", 1193.320, 850.000],
  ["met4", 1247.720, 850.000],
  ["met4", 1302.120, 850.000],
  ["met4", 1356.520, 850.000],
  ["met4", 1410.920, 850.000],
  ["met4", 1465.320, 850.000],
  ["met4", 1519.720, 850.000],
  ["met4", 2063.720, 850.000],
  ["met4", 50.920, 950.000],
  ["met4", 105.320, 950.000],
  ["met4", 159.720, 950.000],
  ["met4", 214.120, 950.000],
  ["met4", 268.520, 950.000],
  ["met4", 322.920, 950.000],
  ["met4", 377.320, 950.000],
  ["met4", 431.720, 950.000],
  ["met4", 486.120, 950.000],
  ["met4", 540.520, 950.000],
  ["met4", 594.920, 950.000],
  ["met4", 649.320, 950.000],
  ["met4", 703.720, 950.000],
  ["met4", 758.120, 950.000],
  ["met4", 812.520, 950.000],
  ["met4", 866.920, 950.000],
  ["met4", 921.320, 950.000],
  ["met4", 975.720, 950.000],
  ["met4", 1030.120, 950.000],
  ["met4", 1084.520, 950.000],
  ["met4", 1138.920, 950.000],
  ["met4", 1193.320, 950.000],
  ["met4", 1247.720, 950.000],
  ["met4", 1302.120, 950.000],
  ["met4", 1356.520, 950.000],
  ["met4", 1410.920, 950.000],
  ["met4", 1465.320, 950.000],
  ["met4", 1519.720, 950.000],
  ["met4", 1574.120, 950.000],
  ["met4", 1628.520, 950.000],
  ["met4", 1682.920, 950.000],
  ["met4", 1737.320, 950.000],
  ["met4", 1791.720, 950.000],
  ["met4", 1846.120, 950.000],
  ["met4", 1900.520, 950.000],
  ["met4", 1954.920, 950.000],
  ["met4", 2009.320, 950.000],
  ["met4", 2063.720, 950.000],
  ["met4", 2118.120, 950.000],
  ["met4", 2172.520, 950.000],
  ["met4", 2226.920, 950.000],
  ["met4", 2281.320, 950.000],
  ["met4", 2335.720, 950.000],
  ["met4", 2390.120, 950.000],
  ["met4", 2444.520, 950.000],
  ["met4", 2498.920, 950.000],
  ["met4", 2553.320, 950.000],
  ["met4", 50.920, 1050.000],
  ["met4", 105.320, 1050.000],
  ["met4", 159.720, 1050.000],
  ["met4", 214.120, 1050.000],
  ["met4", 268.520, 1050.000],
  ["met4", 322.920, 1050.000],
  ["met4", 377.320, 1050.000],
  ["met4", 431.720, 1050.000],
  ["met4", 486.120, 1050.000],
  ["met4", 540.520, 1050.000],
  ["met4", 594.920, 1050.000],
  ["met4", 649.320, 1050.000],
  ["met4", 703.720, 1050.000],
  ["met4", 758.120, 1050.000],
  ["met4", 812.520, 1050.000],
  ["met4", 866.920, 1050.000],
  ["met4", 921.320, 1050.000],
  ["met4", 975.720, 1050.000],
  ["met4", 1030.120, 1050.000],
  ["met4", 1084.520, 1050.000],
  ["met4", 1138.920, 1050.000],
  ["met4", 1193.320, 1050.000],
  ["met4", 1247.720, 1050.000],
  ["met4", 1302.120, 1050.000],
  ["met4", 1356.520, 1050.000],
  ["met4", 1410.920, 1050.000],
  ["met4", 1465.320, 1050.000],
  ["met4", 1519.720, 1050.000],
  ["met4", 1574.120, 1050.000],
  ["met4", 1628.520, 1050.000],
  ["met4", 1682.920, 1050.000],
  ["met4", 1737.320, 1050.000],
  ["met4", 1791.720, 1050.000],
  ["met4", 1846.120, 1050.000],
  ["met4", 1900.520, 1050.000],
  ["met4", 1954.920, 1050.000],
  ["met4", 2009.320, 1050.000],
  ["met4", 2063.720, 1050.000],
  ["met4", 2118.120, 1050.000],
  ["met4", 2172.520, 1050.000],
  ["met4", 2226.920, 1050.000],
  ["met4", 2281.320, 1050.000],
  ["met4", 2335.720, 1050.000],
  ["met4", 2390.120, 1050.000],
  ["met4", 2444.520, 1050.000],
  ["met4", 2498.920, 1050.000],
  ["met4", 2553.320, 1050.000],
  ["met4", 50.920, 1150.000],
  ["met4", 105.320, 1150.000],
  ["met4", 159.720, 1150.000],
  ["met4", 214.120, 1150.000],
  ["met4", 268.520, 1150.000],
  ["met4", 322.920, 1150.000],
  ["met4", 377.320, 1150.000],
  ["met4", 431.720, 1150.000],
  ["met4", 486.120, 1150.000],
  ["met4", 540.520, 1150.000],
  ["met4", 594.920, 1150.000],
  ["met4", 649.320, 1150.000],
  ["met4", 703.720, 1150.000],
  ["met4", 758.120, 1150.000],
  ["met4", 812.520, 1150.000],
  ["met4", 866.920, 1150.000],
  ["met4", 921.320, 1150.000],
  ["met4", 975.720, 1150.000],
  ["met4", 1030.120, 1150.000],
  ["met4", 1084.520, 1150.000],
  ["met4", 1138.920, 1150.000],
  ["met4", 1193.320, 1150.000],
  ["met4", 1247.720, 1150.000],
  ["met4", 1302.120, 1150.000],
  ["met4", 1356.520, 1150.000],
  ["met4", 1410.920, 1150.000],
  ["met4", 1465.320, 1150.000],
  ["met4", 1519.720, 1150.000],
  ["met4", 1574.120, 1150.000],
  ["met4", 1628.520, 1150.000],
  ["met4", 1682.920, 1150.000],
  ["met4", 1737.320, 1150.000],
  ["met4", 1791.720, 1150.000],
  ["met4", 1846.120, 1150.000],
  ["met4", 1900.520, 1150.000],
  ["met4", 1954.920, 1150.000],
  ["met4", 2009.320, 1150.000],
  ["met4", 2063.720, 1150.000],
  ["met4", 2118.120, 1150.000],
  ["met4", 2172.520, 1150.000],
  ["met4", 2226.920, 1150.000],
  ["met4", 2281.320, 1150.000],
  ["met4", 2335.720, 1150.000],
  ["met4", 2390.120, 1150.000],
  ["met4", 2444.520, 1150.000],
  ["met4", 2498.920, 1150.000],
  ["met4", 2553.320, 1150.000],
  ["met4", 50.920, 1250.000],
  ["met4", 105.320, 1250.000],
  ["met4", 159.720, 1250.000],
  ["met4", 214.120, 1250.000],
  ["met4", 268.520, 1250.000],
  ["met4", 322.920, 1250.000],
  ["met4", 377.320, 1250.000],
  ["met4", 431.720, 1250.000],
  ["met4", 486.120, 1250.000],
  ["met4", 540.520, 1250.000],
  ["met4", 594.920, 1250.000],
  ["met4", 649.320, 1250.000],
  ["met4", 703.720, 1250.000],
  ["met4", 758.120, 1250.000],
  ["met4", 812.520, 1250.000],
  ["met4", 866.920, 1250.000],
  ["met4", 921.320, 1250.000],
  ["met4", 975.720, 1250.000],
  ["met4", 1030.120, 1250.000],
  ["met4", 1084.520, 1250.000],
  ["met4", 1138.920, 1250.000],
  ["met4", 1193.320, 1250.000],
  ["met4", 1247.720, 1250.000],
  ["met4", 1302.120, 1250.000],
  ["met4", 1356.520, 1250.000],
  ["met4", 1410.920, 1250.000],
  ["met4", 1465.320, 1250.000],
  ["met4", 1519.720, 1250.000],
  ["met4", 1574.120, 1250.000],
  ["met4", 1628.520, 1250.000],
  ["met4", 1682.920, 1250.000],
  ["met4", 1737.320, 1250.000],
  ["met4", 1791.720, 1250.000],
  ["met4", 1846.120, 1250.000],
  ["met4", 1900.520, 1250.000],
  ["met4", 1954.920, 1250.000],
  ["met4", 2009.320, 1250.000],
  ["met4", 2063.720, 1250.000],
  ["met4", 2118.120, 1250.000],
  ["met4", 2172.520, 1250.000],
  ["met4", 2226.920, 1250.000],
  ["met4", 2281.320, 1250.000],
  ["met4", 2335.720, 1250.000],
  ["met4", 2390.120, 1250.000],
  ["met4", 2444.520, 1250.000],
  ["met4", 2498.920, 1250.000],
  ["met4", 2553.320, 1250.000],
  ["met4", 50.920, 1350.000],
  ["met4", 105.320, 1350.000],
  ["met4", 159.720, 1350.000],
  ["met4", 214.120, 1350.000],
  ["met4", 268.520, 1350.000],
  ["met4", 322.920, 1350.000],
  ["met4", 377.320, 1350.000],
  ["met4", 431.720, 1350.000],
  ["met4", 486.120, 1350.000],
  ["met4", 540.520, 1350.000],
  ["met4", 594.920, 1350.000],
  ["met4", 649.320, 1350.000],
  ["met4", 703.720, 1350.000],
  ["met4", 758.120, 1350.000],
  ["met4", 812.520, 1350.000],
  ["met4", 866.920, 1350.000],
  ["met4", 921.320, 1350.000],
  ["met4", 975.720, 1350.000],
  ["met4", 1030.120, 1350.000],
  ["met4", 1084.520, 1350.000],
  ["met4", 1138.920, 1350.000],
  ["met4", 1193.320, 1350.000],
  ["met4", 1247.720, 1350.000],
  ["met4", 50.920, 1450.000],
  ["met4", 105.320, 1450.000],
  ["met4", 159.720, 1450.000],
  ["met4", 214.120, 1450.000],
  ["met4", 268.520, 1450.000],
  ["met4", 322.920, 1450.000],
  ["met4", 377.320, 1450.000],
  ["met4", 431.720, 1450.000],
  ["met4", 486.120, 1450.000],
  ["met4", 540.520, 1450.000],
  ["met4", 594.920, 1450.000],
  ["met4", 649.320, 1450.000],
  ["met4", 703.720, 1450.000],
  ["met4", 758.120, 1450.000],
  ["met4", 812.520, 1450.000],
  ["met4", 866.920, 1450.000],
  ["met4", 921.320, 1450.000],
  ["met4", 975.720, 1450.000],
  ["met4", 1030.120, 1450.000],
  ["met4", 1084.520, 1450.000],
  ["met4", 1138.920, 1450.000],
  ["met4", 1193.320, 1450.000],
  ["met4", 1247.720, 1450.000],
  ["met4", 50.920, 1550.000],
  ["met4", 105.320, 1550.000],
  ["met4", 159.720, 1550.000],
  ["met4", 214.120, 1550.000],
  ["met4", 268.520, 1550.000],
  ["met4", 322.920, 1550.000],
  ["met4", 377.320, 1550.000],
  ["met4", 431.720, 1550.000],
  ["met4", 486.120, 1550.000],
  ["met4", 540.520, 1550.000],
  ["met4", 594.920, 1550.000],
  ["met4", 649.320, 1550.000],
  ["met4", 703.720, 1550.000],
  ["met4", 758.120, 1550.000],
  ["met4", 812.520, 1550.000],
  ["met4", 866.920, 1550.000],
  ["met4", 921.320, 1550.000],
  ["met4", 975.720, 1550.000],
  ["met4", 1030.120, 1550.000],
  ["met4", 1084.520, 1550.000],
  ["met4", 1138.920, 1550.000],
  ["met4", 1193.320, 1550.000],
  ["met4", 1247.720, 1550.000],
  ["met4", 50.920, 1650.000],
  ["met4", 105.320, 1650.000],
  ["met4", 159.720, 1650.000],
  ["met4", 214.120, 1650.000],
  ["met4", 268.520, 1650.000],
  ["met4", 322.920, 1650.000],
  ["met4", 377.320, 1650.000],
  ["met4", 431.720, 1650.000],
  ["met4", 486.120, 1650.000],
  ["met4", 540.520, 1650.000],
  ["met4", 594.920, 1650.000],
  ["met4", 649.320, 1650.000],
  ["met4", 703.720, 1650.000],
  ["met4", 758.120, 1650.000],
  ["met4", 812.520, 1650.000],
  ["met4", 866.920, 1650.000],
  ["met4", 921.320, 1650.000],
  ["met4", 975.720, 1650.000],
  ["met4", 1030.120, 1650.000],
  ["met4", 1084.520, 1650.000],
  ["met4", 1138.920, 1650.000],
  ["met4", 1193.320, 1650.000],
  ["met4", 1247.720, 1650.000],
  ["met5", 552.280, 1700.000],
  ["met4", 540.520, 1750.000],
  ["met4", 1084.520, 1750.000],
  ["met4", 1138.920, 1750.000],
  ["met4", 1193.320, 1750.000],
  ["met4", 1247.720, 1750.000],
  ["met5", 552.280, 1800.000],
  ["met4", 540.520, 1850.000],
  ["met4", 1084.520, 1850.000],
  ["met4", 1138.920, 1850.000],
  ["met4", 1193.320, 1850.000],
  ["met4", 1247.720, 1850.000],
  ["met5", 552.280, 1900.000],
  ["met4", 540.520, 1950.000],
  ["met4", 1084.520, 1950.000],
  ["met4", 1138.920, 1950.000],
  ["met4", 1193.320, 1950.000],
  ["met4", 1247.720, 1950.000],
  ["met5", 552.280, 2000.000],
  ["met4", 540.520, 2050.000],
  ["met4", 1084.520, 2050.000],
  ["met4", 1138.920, 2050.000],
  ["met4", 1193.320, 2050.000],
  ["met4", 1247.720, 2050.000],
  ["met4", 540.520, 2150.000],
  ["met4", 1084.520, 2150.000],
  ["met4", 1138.920, 2150.000],
  ["met4", 1193.320, 2150.000],
  ["met4", 1247.720, 2150.000],
  ["met5", 552.280, 2200.000],
  ["met4", 540.520, 2250.000],
  ["met4", 1084.520, 2250.000],
  ["met4", 1138.920, 2250.000],
  ["met4", 1193.320, 2250.000],
  ["met4", 1247.720, 2250.000],
  ["met5", 552.280, 2300.000],
  ["met4", 540.520, 2350.000],
  ["met4", 1084.520, 2350.000],
  ["met4", 1138.920, 2350.000],
  ["met4", 1193.320, 2350.000],
  ["met4", 1247.720, 2350.000],
  ["met5", 552.280, 2400.000],
  ["met4", 540.520, 2450.000],
  ["met4", 1084.520, 2450.000],
  ["met4", 1138.920, 2450.000],
  ["met4", 1193.320, 2450.000],
  ["met4", 1247.720, 2450.000],
  ["met5", 552.280, 2500.000],
]
sources.VSS = [
  ["met5", 280.690, 50.000],
  ["met5", 2020.820, 50.000],
  ["met4", 513.320, 100.000],
  ["met4", 567.720, 100.000],
  ["met4", 622.120, 100.000],
  ["met4", 676.520, 100.000],
  ["met4", 730.920, 100.000],
  ["met4", 785.320, 100.000],
  ["met4", 839.720, 100.000],
  ["met4", 894.120, 100.000],
  ["met4", 948.520, 100.000],
  ["met4", 1002.920, 100.000],
  ["met4", 1057.320, 100.000],
  ["met4", 1111.720, 100.000],
  ["met4", 1166.120, 100.000],
  ["met4", 1220.520, 100.000],
  ["met4", 1274.920, 100.000],
  ["met4", 1329.320, 100.000],
  ["met4", 1383.720, 100.000],
  ["met4", 1438.120, 100.000],
  ["met4", 1492.520, 100.000],
  ["met4", 2036.520, 100.000],
  ["met5", 280.690, 150.000],
  ["met5", 2020.820, 150.000],
  ["met4", 513.320, 200.000],
  ["met4", 567.720, 200.000],
  ["met4", 622.120, 200.000],
  ["met4", 676.520, 200.000],
  ["met4", 730.920, 200.000],
  ["met4", 785.320, 200.000],
  ["met4", 839.720, 200.000],
  ["met4", 894.120, 200.000],
  ["met4", 948.520, 200.000],
  ["met4", 1002.920, 200.000],
  ["met4", 1057.320, 200.000],
  ["met4", 1111.720, 200.000],
  ["met4", 1166.120, 200.000],
  ["met4", 1220.520, 200.000],
  ["met4", 1274.920, 200.000],
  ["met4", 1329.320, 200.000],
  ["met4", 1383.720, 200.000],
  ["met4", 1438.120, 200.000],
  ["met4", 1492.520, 200.000],
  ["met4", 2036.520, 200.000],
  ["met5", 280.690, 250.000],
  ["met5", 2020.820, 250.000],
  ["met4", 513.320, 300.000],
  ["met4", 567.720, 300.000],
  ["met4", 622.120, 300.000],
  ["met4", 676.520, 300.000],
  ["met4", 730.920, 300.000],
  ["met4", 785.320, 300.000],
  ["met4", 839.720, 300.000],
  ["met4", 894.120, 300.000],
  ["met4", 948.520, 300.000],
  ["met4", 1002.920, 300.000],
  ["met4", 1057.320, 300.000],
  ["met4", 1111.720, 300.000],
  ["met4", 1166.120, 300.000],
  ["met4", 1220.520, 300.000],
  ["met4", 1274.920, 300.000],
  ["met4", 1329.320, 300.000],
  ["met4", 1383.720, 300.000],
  ["met4", 1438.120, 300.000],
  ["met4", 1492.520, 300.000],
  ["met4", 2036.520, 300.000],
  ["met5", 280.690, 350.000],
  ["met5", 2020.820, 350.000],
  ["met4", 513.320, 400.000],
  ["met4", 567.720, 400.000],
  ["met4", 622.120, 400.000],
  ["met4", 676.520, 400.000],
  ["met4", 730.920, 400.000],
  ["met4", 785.320, 400.000],
  ["met4", 839.720, 400.000],
  ["met4", 894.120, 400.000],
  ["met4", 948.520, 400.000],
  ["met4", 1002.920, 400.000],
  ["met4", 1057.320, 400.000],
  ["met4", 1111.720, 400.000],
  ["met4", 1166.120, 400.000],
  ["met4", 1220.520, 400.000],
  ["met4", 1274.920, 400.000],
  ["met4", 1329.320, 400.000],
  ["met4", 1383.720, 400.000],
  ["met4", 1438.120, 400.000],
  ["met4", 1492.520, 400.000],
  ["met4", 2036.520, 400.000],
  ["met4", 23.720, 500.000],
  ["met4", 78.120, 500.000],
  ["met4", 132.520, 500.000],
  ["met4", 186.920, 500.000],
  ["met4", 241.320, 500.000],
  ["met4", 295.720, 500.000],
  ["met4", 350.120, 500.000],
  ["met4", 404.520, 500.000],
  ["met4", 458.920, 500.000],
  ["met4", 513.320, 500.000],
  ["met4", 567.720, 500.000],
  ["met4", 622.120, 500.000],
  ["met4", 676.520, 500.000],
  ["met4", 730.920, 500.000],
  ["met4", 785.320, 500.000],
  ["met4", 839.720, 500.000],
  ["met4", 894.120, 500.000],
  ["met4", 948.520, 500.000],
  ["met4", 1002.920, 500.000],
  ["met4", 1057.320, 500.000],
  ["met4", 1111.720, 500.000],
  ["met4", 1166.120, 500.000],
  ["met4", 1220.520, 500.000],
  ["met4", 1274.920, 500.000],
  ["met4", 1329.320, 500.000],
  ["met4", 1383.720, 500.000],
  ["met4", 1438.120, 500.000],
  ["met4", 1492.520, 500.000],
  ["met4", 2036.520, 500.000],
  ["met5", 2020.820, 550.000],
  ["met4", 23.720, 600.000],
  ["met4", 78.120, 600.000],
  ["met4", 132.520, 600.000],
  ["met4", 186.920, 600.000],
  ["met4", 241.320, 600.000],
  ["met4", 295.720, 600.000],
  ["met4", 350.120, 600.000],
  ["met4", 404.520, 600.000],
  ["met4", 458.920, 600.000],
  ["met4", 513.320, 600.000],
  ["met4", 567.720, 600.000],
  ["met4", 622.120, 600.000],
  ["met4", 676.520, 600.000],
  ["met4", 730.920, 600.000],
  ["met4", 785.320, 600.000],
  ["met4", 839.720, 600.000],
  ["met4", 894.120, 600.000],
  ["met4", 948.520, 600.000],
  ["met4", 1002.920, 600.000],
  ["met4", 1057.320, 600.000],
  ["met4", 1111.720, 600.000],
  ["met4", 1166.120, 600.000],
  ["met4", 1220.520, 600.000],
  ["met4", 1274.920, 600.000],
  ["met4", 1329.320, 600.000],
  ["met4", 1383.720, 600.000],
  ["met4", 1438.120, 600.000],
  ["met4", 1492.520, 600.000],
  ["met4", 2036.520, 600.000],
  ["met5", 2020.820, 650.000],
  ["met4", 23.720, 700.000],
  ["met4", 78.120, 700.000],
  ["met4", 132.520, 700.000],
  ["met4", 186.920, 700.000],
  ["met4", 241.320, 700.000],
  ["met4", 295.720, 700.000],
  ["met4", 350.120, 700.000],
  ["met4", 404.520, 700.000],
  ["met4", 458.920, 700.000],
  ["met4", 513.320, 700.000],
  ["met4", 567.720, 700.000],
  ["met4", 622.120, 700.000],
  ["met4", 676.520, 700.000],
  ["met4", 730.920, 700.000],
  ["met4", 785.320, 700.000],
  ["met4", 839.720, 700.000],
  ["met4", 894.120, 700.000],
  ["met4", 948.520, 700.000],
  ["met4", 1002.920, 700.000],
  ["met4", 1057.320, 700.000],
  ["met4", 1111.720, 700.000],
  ["met4", 1166.120, 700.000],
  ["met4", 1220.520, 700.000],
  ["met4", 1274.920, 700.000],
  ["met4", 1329.320, 700.000],
  ["met4", 1383.720, 700.000],
  ["met4", 1438.120, 700.000],
  ["met4", 1492.520, 700.000],
  ["met4", 2036.520, 700.000],
  ["met5", 2020.820, 750.000],
  ["met4", 23.720, 800.000],
  ["met4", 78.120, 800.000],
  ["met4", 132.520, 800.000],
  ["met4", 186.920, 800.000],
  ["met4", 241.320, 800.000],
  ["met4", 295.720, 800.000],
  ["met4", 350.120, 800.000],
  ["met4", 404.520, 800.000],
  ["met4", 458.920, 800.000],
  ["met4", 513.320, 800.000],
  ["met4", 567.720, 800.000],
  ["met4", 622.120, 800.000],
  ["met4", 676.520, 800.000],
  ["met4", 730.920, 800.000],
  ["met4", 785.320, 800.000],
  ["met4", 839.720, 800.000],
  ["met4", 894.120, 800.000],
  ["met4", 948.520, 800.000],
  ["met4", 1002.920, 800.000],
  ["met4", 1057.320, 800.000],
  ["met4", 1111.720, 800.000],
  ["met4", 1166.120, 800.000],
  ["met4", 1220.520, 800.000],
  ["met4", 1274.920, 800.000],
  ["met4", 1329.320, 800.000],
  ["met4", 1383.720, 800.000],
  ["met4", 1438.120, 800.000],
  ["met4", 1492.520, 800.000],
  ["met4", 2036.520, 800.000],
  ["met5", 2020.820, 850.000],
  ["met4", 23.720, 900.000],
  ["met4", 78.120, 900.000],
  ["met4", 132.520, 900.000],
  ["met4", 186.920, 900.000],
  ["met4", 241.320, 900.000],
  ["met4", 295.720, 900.000],
  ["met4", 350.120, 900.000],
  ["met4", 404.520, 900.000],
  ["met4", 458.920, 900.000],
  ["met4", 513.320, 900.000],
  ["met4", 567.720, 900.000],
  ["met4", 622.120, 900.000],
  ["met4", 676.520, 900.000],
  ["met4", 730.920, 900.000],
  ["met4", 785.320, 900.000],
  ["met4", 839.720, 900.000],
  ["met4", 894.120, 900.000],
  ["met4", 948.520, 900.000],
  ["met4", 1002.920, 900.000],
  ["met4", 1057.320, 900.000],
  ["met4", 1111.720, 900.000],
  ["met4", 1166.120, 900.000],
  ["met4", 1220.520, 900.000],
  ["met4", 1274.920, 900.000],
  ["met4", 1329.320, 900.000],
  ["met4", 1383.720, 900.000],
  ["met4", 1438.120, 900.000],
  ["met4", 1492.520, 900.000],
  ["met4", 1546.920, 900.000],
  ["met4", 1601.320, 900.000],
  ["met4", 1655.720, 900.000],
  ["met4", 1710.120, 900.000],
  ["met4", 1764.520, 900.000],
  ["met4", 1818.920, 900.000],
  ["met4", 1873.320, 900.000],
  ["met4", 1927.720, 900.000],
  ["met4", 1982.120, 900.000],
  ["met4", 2036.520, 900.000],
  ["met4", 2090.920, 900.000],
  ["met4", 2145.320, 900.000],
  ["met4", 2199.720, 900.000],
  ["met4", 2254.120, 900.000],
  ["met4", 2308.520, 900.000],
  ["met4", 2362.920, 900.000],
  ["met4", 2417.320, 900.000],
  ["met4", 2471.720, 900.000],
  ["met4", 2526.120, 900.000],
  ["met4", 23.720, 1000.000],
  ["met4", 78.120, 1000.000],
  ["met4", 132.520, 1000.000],
  ["met4", 186.920, 1000.000],
  ["met4", 241.320, 1000.000],
  ["met4", 295.720, 1000.000],
  ["met4", 350.120, 1000.000],
  ["met4", 404.520, 1000.000],
  ["met4", 458.920, 1000.000],
  ["met4", 513.320, 1000.000],
  ["met4", 567.720, 1000.000],
  ["met4", 622.120, 1000.000],
  ["met4", 676.520, 1000.000],
  ["met4", 730.920, 1000.000],
  ["met4", 785.320, 1000.000],
  ["met4", 839.720, 1000.000],
  ["met4", 894.120, 1000.000],
  ["met4", 948.520, 1000.000],
  ["met4", 1002.920, 1000.000],
  ["met4", 1057.320, 1000.000],
  ["met4", 1111.720, 1000.000],
  ["met4", 1166.120, 1000.000],
  ["met4", 1220.520, 1000.000],
  ["met4", 1274.920, 1000.000],
  ["met4", 1329.320, 1000.000],
  ["met4", 1383.720, 1000.000],
  ["met4", 1438.120, 1000.000],
  ["met4", 1492.520, 1000.000],
  ["met4", 1546.920, 1000.000],
  ["met4", 1601.320, 1000.000],
  ["met4", 1655.720, 1000.000],
  ["met4", 1710.120, 1000.000],
  ["met4", 1764.520, 1000.000],
  ["met4", 1818.920, 1000.000],
  ["met4", 1873.320, 1000.000],
  ["met4", 1927.720, 1000.000],
  ["met4", 1982.120, 1000.000],
  ["met4", 2036.520, 1000.000],
  ["met4", 2090.920, 1000.000],
  ["met4", 2145.320, 1000.000],
  ["met4", 2199.720, 1000.000],
  ["met4", 2254.120, 1000.000],
  ["met4", 2308.520, 1000.000],
  ["met4", 2362.920, 1000.000],
  ["met4", 2417.320, 1000.000],
  ["met4", 2471.720, 1000.000],
  ["met4", 2526.120, 1000.000],
  ["met4", 23.720, 1100.000],
  ["met4", 78.120, 1100.000],
  ["met4", 132.520, 1100.000],
  ["met4", 186.920, 1100.000],
  ["met4", 241.320, 1100.000],
  ["met4", 295.720, 1100.000],
  ["met4", 350.120, 1100.000],
  ["met4", 404.520, 1100.000],
  ["met4", 458.920, 1100.000],
  ["met4", 513.320, 1100.000],
  ["met4", 567.720, 1100.000],
  ["met4", 622.120, 1100.000],
  ["met4", 676.520, 1100.000],
  ["met4", 730.920, 1100.000],
  ["met4", 785.320, 1100.000],
  ["met4", 839.720, 1100.000],
  ["met4", 894.120, 1100.000],
  ["met4", 948.520, 1100.000],
  ["met4", 1002.920, 1100.000],
  ["met4", 1057.320, 1100.000],
  ["met4", 1111.720, 1100.000],
  ["met4", 1166.120, 1100.000],
  ["met4", 1220.520, 1100.000],
  ["met4", 1274.920, 1100.000],
  ["met4", 1329.320, 1100.000],
  ["met4", 1383.720, 1100.000],
  ["met4", 1438.120, 1100.000],
  ["met4", 1492.520, 1100.000],
  ["met4", 1546.920, 1100.000],
  ["met4", 1601.320, 1100.000],
  ["met4", 1655.720, 1100.000],
  ["met4", 1710.120, 1100.000],
  ["met4", 1764.520, 1100.000],
  ["met4", 1818.920, 1100.000],
  ["met4", 1873.320, 1100.000],
  ["met4", 1927.720, 1100.000],
  ["met4", 1982.120, 1100.000],
  ["met4", 2036.520, 1100.000],
  ["met4", 2090.920, 1100.000],
  ["met4", 2145.320, 1100.000],
  ["met4", 2199.720, 1100.000],
  ["met4", 2254.120, 1100.000],
  ["met4", 2308.520, 1100.000],
  ["met4", 2362.920, 1100.000],
  ["met4", 2417.320, 1100.000],
  ["met4", 2471.720, 1100.000],
  ["met4", 2526.120, 1100.000],
  ["met4", 23.720, 1200.000],
  ["met4", 78.120, 1200.000],
  ["met4", 132.520, 1200.000],
  ["met4", 186.920, 1200.000],
  ["met4", 241.320, 1200.000],
  ["met4", 295.720, 1200.000],
  ["met4", 350.120, 1200.000],
  ["met4", 404.520, 1200.000],
  ["met4", 458.920, 1200.000],
  ["met4", 513.320, 1200.000],
  ["met4", 567.720, 1200.000],
  ["met4", 622.120, 1200.000],
  ["met4", 676.520, 1200.000],
  ["met4", 730.920, 1200.000],
  ["met4", 785.320, 1200.000],
  ["met4", 839.720, 1200.000],
  ["met4", 894.120, 1200.000],
  ["met4", 948.520, 1200.000],
  ["met4", 1002.920, 1200.000],
  ["met4", 1057.320, 1200.000],
  ["met4", 1111.720, 1200.000],
  ["met4", 1166.120, 1200.000],
  ["met4", 1220.520, 1200.000],
  ["met4", 1274.920, 1200.000],
  ["met4", 1329.320, 1200.000],
  ["met4", 1383.720, 1200.000],
  ["met4", 1438.120, 1200.000],
  ["met4", 1492.520, 1200.000],
  ["met4", 1546.920, 1200.000],
  ["met4", 1601.320, 1200.000],
  ["met4", 1655.720, 1200.000],
  ["met4", 1710.120, 1200.000],
  ["met4", 1764.520, 1200.000],
  ["met4", 1818.920, 1200.000],
  ["met4", 1873.320, 1200.000],
  ["met4", 1927.720, 1200.000],
  ["met4", 1982.120, 1200.000],
  ["met4", 2036.520, 1200.000],
  ["met4", 2090.920, 1200.000],
  ["met4", 2145.320, 1200.000],
  ["met4", 2199.720, 1200.000],
  ["met4", 2254.120, 1200.000],
  ["met4", 2308.520, 1200.000],
  ["met4", 2362.920, 1200.000],
  ["met4", 2417.320, 1200.000],
  ["met4", 2471.720, 1200.000],
  ["met4", 2526.120, 1200.000],
  ["met4", 23.720, 1300.000],
  ["met4", 78.120, 1300.000],
  ["met4", 132.520, 1300.000],
  ["met4", 186.920, 1300.000],
  ["met4", 241.320, 1300.000],
  ["met4", 295.720, 1300.000],
  ["met4", 350.120, 1300.000],
  ["met4", 404.520, 1300.000],
  ["met4", 458.920, 1300.000],
  ["met4", 513.320, 1300.000],
  ["met4", 567.720, 1300.000],
  ["met4", 622.120, 1300.000],
  ["met4", 676.520, 1300.000],
  ["met4", 730.920, 1300.000],
  ["met4", 785.320, 1300.000],
  ["met4", 839.720, 1300.000],
  ["met4", 894.120, 1300.000],
  ["met4", 948.520, 1300.000],
  ["met4", 1002.920, 1300.000],
  ["met4", 1057.320, 1300.000],
  ["met4", 1111.720, 1300.000],
  ["met4", 1166.120, 1300.000],
  ["met4", 1220.520, 1300.000],
  ["met4", 1274.920, 1300.000],
  ["met4", 23.720, 1400.000],
  ["met4", 78.120, 1400.000],
  ["met4", 132.520, 1400.000],
  ["met4", 186.920, 1400.000],
  ["met4", 241.320, 1400.000],
  ["met4", 295.720, 1400.000],
  ["met4", 350.120, 1400.000],
  ["met4", 404.520, 1400.000],
  ["met4", 458.920, 1400.000],
  ["met4", 513.320, 1400.000],
  ["met4", 567.720, 1400.000],
  ["met4", 622.120, 1400.000],
  ["met4", 676.520, 1400.000],
  ["met4", 730.920, 1400.000],
  ["met4", 785.320, 1400.000],
  ["met4", 839.720, 1400.000],
  ["met4", 894.120, 1400.000],
  ["met4", 948.520, 1400.000],
  ["met4", 1002.920, 1400.000],
  ["met4", 1057.320, 1400.000],
  ["met4", 1111.720, 1400.000],
  ["met4", 1166.120, 1400.000],
  ["met4", 1220.520, 1400.000],
  ["met4", 1274.920, 1400.000],
  ["met4", 23.720, 1500.000],
  ["met4", 78.120, 1500.000],
  ["met4", 132.520, 1500.000],
  ["met4", 186.920, 1500.000],
  ["met4", 241.320, 1500.000],
  ["met4", 295.720, 1500.000],
  ["met4", 350.120, 1500.000],
  ["met4", 404.520, 1500.000],
  ["met4", 458.920, 1500.000],
  ["met4", 513.320, 1500.000],
  ["met4", 567.720, 1500.000],
  ["met4", 622.120, 1500.000],
  ["met4", 676.520, 1500.000],
  ["met4", 730.920, 1500.000],
  ["met4", 785.320, 1500.000],
  ["met4", 839.720, 1500.000],
  ["met4", 894.120, 1500.000],
  ["met4", 948.520, 1500.000],
  ["met4", 1002.920, 1500.000],
  ["met4", 1057.320, 1500.000],
  ["met4", 1111.720, 1500.000],
  ["met4", 1166.120, 1500.000],
  ["met4", 1220.520, 1500.000],
  ["met4", 1274.920, 1500.000],
  ["met4", 23.720, 1600.000],
  ["met4", 78.120, 1600.000],
  ["met4", 132.520, 1600.000],
  ["met4", 186.920, 1600.000],
  ["met4", 241.320, 1600.000],
  ["met4", 295.720, 1600.000],
  ["met4", 350.120, 1600.000],
  ["met4", 404.520, 1600.000],
  ["met4", 458.920, 1600.000],
  ["met4", 513.320, 1600.000],
  ["met4", 567.720, 1600.000],
  ["met4", 622.120, 1600.000],
  ["met4", 676.520, 1600.000],
  ["met4", 730.920, 1600.000],
  ["met4", 785.320, 1600.000],
  ["met4", 839.720, 1600.000],
  ["met4", 894.120, 1600.000],
  ["met4", 948.520, 1600.000],
  ["met4", 1002.920, 1600.000],
  ["met4", 1057.320, 1600.000],
  ["met4", 1111.720, 1600.000],
  ["met4", 1166.120, 1600.000],
  ["met4", 1220.520, 1600.000],
  ["met4", 1274.920, 1600.000],
  ["met4", 513.320, 1700.000],
  ["met4", 1057.320, 1700.000],
  ["met4", 1111.720, 1700.000],
  ["met4", 1166.120, 1700.000],
  ["met4", 1220.520, 1700.000],
  ["met4", 1274.920, 1700.000],
  ["met5", 550.580, 1750.000],
  ["met4", 513.320, 1800.000],
  ["met4", 1057.320, 1800.000],
  ["met4", 1111.720, 1800.000],
  ["met4", 1166.120, 1800.000],
  ["met4", 1220.520, 1800.000],
  ["met4", 1274.920, 1800.000],
  ["met5", 550.580, 1850.000],
  ["met4", 513.320, 1900.000],
  ["met4", 1057.320, 1900.000],
  ["met4", 1111.720, 1900.000],
  ["met4", 1166.120, 1900.000],
  ["met4", 1220.520, 1900.000],
  ["met4", 1274.920, 1900.000],
  ["met5", 550.580, 1950.000],
  ["met4", 513.320, 2000.000],
  ["met4", 1057.320, 2000.000],
  ["met4", 1111.720, 2000.000],
  ["met4", 1166.120, 2000.000],
  ["met4", 1220.520, 2000.000],
  ["met4", 1274.920, 2000.000],
  ["met5", 550.580, 2050.000],
  ["met4", 23.720, 2100.000],
  ["met4", 78.120, 2100.000],
  ["met4", 132.520, 2100.000],
  ["met4", 186.920, 2100.000],
  ["met4", 241.320, 2100.000],
  ["met4", 295.720, 2100.000],
  ["met4", 350.120, 2100.000],
  ["met4", 404.520, 2100.000],
  ["met4", 458.920, 2100.000],
  ["met4", 513.320, 2100.000],
  ["met4", 567.720, 2100.000],
  ["met4", 622.120, 2100.000],
  ["met4", 676.520, 2100.000],
  ["met4", 730.920, 2100.000],
  ["met4", 785.320, 2100.000],
  ["met4", 839.720, 2100.000],
  ["met4", 894.120, 2100.000],
  ["met4", 948.520, 2100.000],
  ["met4", 1002.920, 2100.000],
  ["met4", 1057.320, 2100.000],
  ["met4", 1111.720, 2100.000],
  ["met4", 1166.120, 2100.000],
  ["met4", 1220.520, 2100.000],
  ["met4", 1274.920, 2100.000],
  ["met5", 550.580, 2150.000],
  ["met4", 513.320, 2200.000],
  ["met4", 1057.320, 2200.000],
  ["met4", 1111.720, 2200.000],
  ["met4", 1166.120, 2200.000],
  ["met4", 1220.520, 2200.000],
  ["met4", 1274.920, 2200.000],
  ["met5", 550.580, 2250.000],
  ["met4", 513.320, 2300.000],
  ["met4", 1057.320, 2300.000],
  ["met4", 1111.720, 2300.000],
  ["met4", 1166.120, 2300.000],
  ["met4", 1220.520, 2300.000],
  ["met4", 1274.920, 2300.000],
  ["met5", 550.580, 2350.000],
  ["met4", 513.320, 2400.000],
  ["met4", 1057.320, 2400.000],
  ["met4", 1111.720, 2400.000],
  ["met4", 1166.120, 2400.000],
  ["met4", 1220.520, 2400.000],
  ["met4", 1274.920, 2400.000],
  ["met5", 550.580, 2450.000],
  ["met4", 513.320, 2500.000],
  ["met4", 1057.320, 2500.000],
  ["met4", 1111.720, 2500.000],
  ["met4", 1166.120, 2500.000],
  ["met4", 1220.520, 2500.000],
  ["met4", 1274.920, 2500.000],
]
