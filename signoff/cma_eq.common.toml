# the flow's LEF copy gives every input pin a gate area, so that antenna repair protects them
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# scan ports carry no data in func mode; both grades time them with the 75 MHz share of the shift budget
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

# feed points: the chip grid's met5 straps (100 um pitch, VDD on y = 100 um + k 100 um, VSS on y = 50 um + k 100 um)
# cross the block's met4 straps there and lie on its met5 straps over the SRAMs; made by scripts/power_sources.tcl
[power]
sources.VDD = [
  ["met5", 282.390, 100.000],
  ["met4", 540.520, 100.000],
  ["met4", 594.920, 100.000],
  ["met4", 649.320, 100.000],
  ["met4", 703.720, 100.000],
  ["met4", 758.120, 100.000],
  ["met4", 812.520, 100.000],
  ["met4", 866.920, 100.000],
  ["met4", 921.320, 100.000],
  ["met4", 975.720, 100.000],
  ["met4", 1030.120, 100.000],
  ["met4", 1084.520, 100.000],
  ["met4", 1138.920, 100.000],
  ["met4", 1193.320, 100.000],
  ["met4", 1247.720, 100.000],
  ["met4", 1302.120, 100.000],
  ["met4", 1356.520, 100.000],
  ["met4", 1410.920, 100.000],
  ["met4", 1465.320, 100.000],
  ["met4", 1519.720, 100.000],
  ["met5", 2019.120, 100.000],
  ["met4", 2063.720, 100.000],
  ["met5", 282.390, 200.000],
  ["met4", 540.520, 200.000],
  ["met4", 594.920, 200.000],
  ["met4", 649.320, 200.000],
  ["met4", 703.720, 200.000],
  ["met4", 758.120, 200.000],
  ["met4", 812.520, 200.000],
  ["met4", 866.920, 200.000],
  ["met4", 921.320, 200.000],
  ["met4", 975.720, 200.000],
  ["met4", 1030.120, 200.000],
  ["met4", 1084.520, 200.000],
  ["met4", 1138.920, 200.000],
  ["met4", 1193.320, 200.000],
  ["met4", 1247.720, 200.000],
  ["met4", 1302.120, 200.000],
  ["met4", 1356.520, 200.000],
  ["met4", 1410.920, 200.000],
  ["met4", 1465.320, 200.000],
  ["met4", 1519.720, 200.000],
  ["met5", 2019.120, 200.000],
  ["met4", 2063.720, 200.000],
  ["met5", 282.390, 300.000],
  ["met4", 540.520, 300.000],
  ["met4", 594.920, 300.000],
  ["met4", 649.320, 300.000],
  ["met4", 703.720, 300.000],
  ["met4", 758.120, 300.000],
  ["met4", 812.520, 300.000],
  ["met4", 866.920, 300.000],
  ["met4", 921.320, 300.000],
  ["met4", 975.720, 300.000],
  ["met4", 1030.120, 300.000],
  ["met4", 1084.520, 300.000],
  ["met4", 1138.920, 300.000],
  ["met4", 1193.320, 300.000],
  ["met4", 1247.720, 300.000],
  ["met4", 1302.120, 300.000],
  ["met4", 1356.520, 300.000],
  ["met4", 1410.920, 300.000],
  ["met4", 1465.320, 300.000],
  ["met4", 1519.720, 300.000],
  ["met5", 2019.120, 300.000],
  ["met4", 2063.720, 300.000],
  ["met5", 282.390, 400.000],
  ["met4", 540.520, 400.000],
  ["met4", 594.920, 400.000],
  ["met4", 649.320, 400.000],
  ["met4", 703.720, 400.000],
  ["met4", 758.120, 400.000],
  ["met4", 812.520, 400.000],
  ["met4", 866.920, 400.000],
  ["met4", 921.320, 400.000],
  ["met4", 975.720, 400.000],
  ["met4", 1030.120, 400.000],
  ["met4", 1084.520, 400.000],
  ["met4", 1138.920, 400.000],
  ["met4", 1193.320, 400.000],
  ["met4", 1247.720, 400.000],
  ["met4", 1302.120, 400.000],
  ["met4", 1356.520, 400.000],
  ["met4", 1410.920, 400.000],
  ["met4", 1465.320, 400.000],
  ["met4", 1519.720, 400.000],
  ["met5", 2019.120, 400.000],
  ["met4", 2063.720, 400.000],
  ["met4", 50.920, 500.000],
  ["met4", 105.320, 500.000],
  ["met4", 159.720, 500.000],
  ["met4", 214.120, 500.000],
  ["met4", 268.520, 500.000],
  ["met4", 322.920, 500.000],
  ["met4", 377.320, 500.000],
  ["met4", 431.720, 500.000],
  ["met4", 486.120, 500.000],
  ["met4", 540.520, 500.000],
  ["met4", 594.920, 500.000],
  ["met4", 649.320, 500.000],
  ["met4", 703.720, 500.000],
  ["met4", 758.120, 500.000],
  ["met4", 812.520, 500.000],
  ["met4", 866.920, 500.000],
  ["met4", 921.320, 500.000],
  ["met4", 975.720, 500.000],
  ["met4", 1030.120, 500.000],
  ["met4", 1084.520, 500.000],
  ["met4", 1138.920, 500.000],
  ["met4", 1193.320, 500.000],
  ["met4", 1247.720, 500.000],
  ["met4", 1302.120, 500.000],
  ["met4", 1356.520, 500.000],
  ["met4", 1410.920, 500.000],
  ["met4", 1465.320, 500.000],
  ["met4", 1519.720, 500.000],
  ["met5", 2019.120, 500.000],
  ["met4", 2063.720, 500.000],
  ["met4", 50.920, 600.000],
  ["met4", 105.320, 600.000],
  ["met4", 159.720, 600.000],
  ["met4", 214.120, 600.000],
  ["met4", 268.520, 600.000],
  ["met4", 322.920, 600.000],
  ["met4", 377.320, 600.000],
  ["met4", 431.720, 600.000],
  ["met4", 486.120, 600.000],
  ["met4", 540.520, 600.000],
  ["met4", 594.920, 600.000],
  ["met4", 649.320, 600.000],
  ["met4", 703.720, 600.000],
  ["met4", 758.120, 600.000],
  ["met4", 812.520, 600.000],
  ["met4", 866.920, 600.000],
  ["met4", 921.320, 600.000],
  ["met4", 975.720, 600.000],
  ["met4", 1030.120, 600.000],
  ["met4", 1084.520, 600.000],
  ["met4", 1138.920, 600.000],
  ["met4", 1193.320, 600.000],
  ["met4", 1247.720, 600.000],
  ["met4", 1302.120, 600.000],
  ["met4", 1356.520, 600.000],
  ["met4", 1410.920, 600.000],
  ["met4", 1465.320, 600.000],
  ["met4", 1519.720, 600.000],
  ["met5", 2019.120, 600.000],
  ["met4", 2063.720, 600.000],
  ["met4", 50.920, 700.000],
  ["met4", 105.320, 700.000],
  ["met4", 159.720, 700.000],
  ["met4", 214.120, 700.000],
  ["met4", 268.520, 700.000],
  ["met4", 322.920, 700.000],
  ["met4", 377.320, 700.000],
  ["met4", 431.720, 700.000],
  ["met4", 486.120, 700.000],
  ["met4", 540.520, 700.000],
  ["met4", 594.920, 700.000],
  ["met4", 649.320, 700.000],
  ["met4", 703.720, 700.000],
  ["met4", 758.120, 700.000],
  ["met4", 812.520, 700.000],
  ["met4", 866.920, 700.000],
  ["met4", 921.320, 700.000],
  ["met4", 975.720, 700.000],
  ["met4", 1030.120, 700.000],
  ["met4", 1084.520, 700.000],
  ["met4", 1138.920, 700.000],
  ["met4", 1193.320, 700.000],
  ["met4", 1247.720, 700.000],
  ["met4", 1302.120, 700.000],
  ["met4", 1356.520, 700.000],
  ["met4", 1410.920, 700.000],
  ["met4", 1465.320, 700.000],
  ["met4", 1519.720, 700.000],
  ["met5", 2019.120, 700.000],
  ["met4", 2063.720, 700.000],
  ["met4", 50.920, 800.000],
  ["met4", 105.320, 800.000],
  ["met4", 159.720, 800.000],
  ["met4", 214.120, 800.000],
  ["met4", 268.520, 800.000],
  ["met4", 322.920, 800.000],
  ["met4", 377.320, 800.000],
  ["met4", 431.720, 800.000],
  ["met4", 486.120, 800.000],
  ["met4", 540.520, 800.000],
  ["met4", 594.920, 800.000],
  ["met4", 649.320, 800.000],
  ["met4", 703.720, 800.000],
  ["met4", 758.120, 800.000],
  ["met4", 812.520, 800.000],
  ["met4", 866.920, 800.000],
  ["met4", 921.320, 800.000],
  ["met4", 975.720, 800.000],
  ["met4", 1030.120, 800.000],
  ["met4", 1084.520, 800.000],
  ["met4", 1138.920, 800.000],
  ["met4", 1193.320, 800.000],
  ["met4", 1247.720, 800.000],
  ["met4", 1302.120, 800.000],
  ["met4", 1356.520, 800.000],
  ["met4", 1410.920, 800.000],
  ["met4", 1465.320, 800.000],
  ["met4", 1519.720, 800.000],
  ["met5", 2019.120, 800.000],
  ["met4", 2063.720, 800.000],
  ["met4", 50.920, 900.000],
  ["met4", 105.320, 900.000],
  ["met4", 159.720, 900.000],
  ["met4", 214.120, 900.000],
  ["met4", 268.520, 900.000],
  ["met4", 322.920, 900.000],
  ["met4", 377.320, 900.000],
  ["met4", 431.720, 900.000],
  ["met4", 486.120, 900.000],
  ["met4", 540.520, 900.000],
  ["met4", 594.920, 900.000],
  ["met4", 649.320, 900.000],
  ["met4", 703.720, 900.000],
  ["met4", 758.120, 900.000],
  ["met4", 812.520, 900.000],
  ["met4", 866.920, 900.000],
  ["met4", 921.320, 900.000],
  ["met4", 975.720, 900.000],
  ["met4", 1030.120, 900.000],
  ["met4", 1084.520, 900.000],
  ["met4", 1138.920, 900.000],
  ["met4", 1193.320, 900.000],
  ["met4", 1247.720, 900.000],
  ["met4", 1302.120, 900.000],
  ["met4", 1356.520, 900.000],
  ["met4", 1410.920, 900.000],
  ["met4", 1465.320, 900.000],
  ["met4", 1519.720, 900.000],
  ["met4", 1574.120, 900.000],
  ["met4", 1628.520, 900.000],
  ["met4", 1682.920, 900.000],
  ["met4", 1737.320, 900.000],
  ["met4", 1791.720, 900.000],
  ["met4", 1846.120, 900.000],
  ["met4", 1900.520, 900.000],
  ["met4", 1954.920, 900.000],
  ["met4", 2009.320, 900.000],
  ["met4", 2063.720, 900.000],
  ["met4", 2118.120, 900.000],
  ["met4", 2172.520, 900.000],
  ["met4", 2226.920, 900.000],
  ["met4", 2281.320, 900.000],
  ["met4", 2335.720, 900.000],
  ["met4", 2390.120, 900.000],
  ["met4", 2444.520, 900.000],
  ["met4", 2498.920, 900.000],
  ["met4", 2553.320, 900.000],
  ["met4", 50.920, 1000.000],
  ["met4", 105.320, 1000.000],
  ["met4", 159.720, 1000.000],
  ["met4", 214.120, 1000.000],
  ["met4", 268.520, 1000.000],
  ["met4", 322.920, 1000.000],
  ["met4", 377.320, 1000.000],
  ["met4", 431.720, 1000.000],
  ["met4", 486.120, 1000.000],
  ["met4", 540.520, 1000.000],
  ["met4", 594.920, 1000.000],
  ["met4", 649.320, 1000.000],
  ["met4", 703.720, 1000.000],
  ["met4", 758.120, 1000.000],
  ["met4", 812.520, 1000.000],
  ["met4", 866.920, 1000.000],
  ["met4", 921.320, 1000.000],
  ["met4", 975.720, 1000.000],
  ["met4", 1030.120, 1000.000],
  ["met4", 1084.520, 1000.000],
  ["met4", 1138.920, 1000.000],
  ["met4", 1193.320, 1000.000],
  ["met4", 1247.720, 1000.000],
  ["met4", 1302.120, 1000.000],
  ["met4", 1356.520, 1000.000],
  ["met4", 1410.920, 1000.000],
  ["met4", 1465.320, 1000.000],
  ["met4", 1519.720, 1000.000],
  ["met4", 1574.120, 1000.000],
  ["met4", 1628.520, 1000.000],
  ["met4", 1682.920, 1000.000],
  ["met4", 1737.320, 1000.000],
  ["met4", 1791.720, 1000.000],
  ["met4", 1846.120, 1000.000],
  ["met4", 1900.520, 1000.000],
  ["met4", 1954.920, 1000.000],
  ["met4", 2009.320, 1000.000],
  ["met4", 2063.720, 1000.000],
  ["met4", 2118.120, 1000.000],
  ["met4", 2172.520, 1000.000],
  ["met4", 2226.920, 1000.000],
  ["met4", 2281.320, 1000.000],
  ["met4", 2335.720, 1000.000],
  ["met4", 2390.120, 1000.000],
  ["met4", 2444.520, 1000.000],
  ["met4", 2498.920, 1000.000],
  ["met4", 2553.320, 1000.000],
  ["met4", 50.920, 1100.000],
  ["met4", 105.320, 1100.000],
  ["met4", 159.720, 1100.000],
  ["met4", 214.120, 1100.000],
  ["met4", 268.520, 1100.000],
  ["met4", 322.920, 1100.000],
  ["met4", 377.320, 1100.000],
  ["met4", 431.720, 1100.000],
  ["met4", 486.120, 1100.000],
  ["met4", 540.520, 1100.000],
  ["met4", 594.920, 1100.000],
  ["met4", 649.320, 1100.000],
  ["met4", 703.720, 1100.000],
  ["met4", 758.120, 1100.000],
  ["met4", 812.520, 1100.000],
  ["met4", 866.920, 1100.000],
  ["met4", 921.320, 1100.000],
  ["met4", 975.720, 1100.000],
  ["met4", 1030.120, 1100.000],
  ["met4", 1084.520, 1100.000],
  ["met4", 1138.920, 1100.000],
  ["met4", 1193.320, 1100.000],
  ["met4", 1247.720, 1100.000],
  ["met4", 1302.120, 1100.000],
  ["met4", 1356.520, 1100.000],
  ["met4", 1410.920, 1100.000],
  ["met4", 1465.320, 1100.000],
  ["met4", 1519.720, 1100.000],
  ["met4", 1574.120, 1100.000],
  ["met4", 1628.520, 1100.000],
  ["met4", 1682.920, 1100.000],
  ["met4", 1737.320, 1100.000],
  ["met4", 1791.720, 1100.000],
  ["met4", 1846.120, 1100.000],
  ["met4", 1900.520, 1100.000],
  ["met4", 1954.920, 1100.000],
  ["met4", 2009.320, 1100.000],
  ["met4", 2063.720, 1100.000],
  ["met4", 2118.120, 1100.000],
  ["met4", 2172.520, 1100.000],
  ["met4", 2226.920, 1100.000],
  ["met4", 2281.320, 1100.000],
  ["met4", 2335.720, 1100.000],
  ["met4", 2390.120, 1100.000],
  ["met4", 2444.520, 1100.000],
  ["met4", 2498.920, 1100.000],
  ["met4", 2553.320, 1100.000],
  ["met4", 50.920, 1200.000],
  ["met4", 105.320, 1200.000],
  ["met4", 159.720, 1200.000],
  ["met4", 214.120, 1200.000],
  ["met4", 268.520, 1200.000],
  ["met4", 322.920, 1200.000],
  ["met4", 377.320, 1200.000],
  ["met4", 431.720, 1200.000],
  ["met4", 486.120, 1200.000],
  ["met4", 540.520, 1200.000],
  ["met4", 594.920, 1200.000],
  ["met4", 649.320, 1200.000],
  ["met4", 703.720, 1200.000],
  ["met4", 758.120, 1200.000],
  ["met4", 812.520, 1200.000],
  ["met4", 866.920, 1200.000],
  ["met4", 921.320, 1200.000],
  ["met4", 975.720, 1200.000],
  ["met4", 1030.120, 1200.000],
  ["met4", 1084.520, 1200.000],
  ["met4", 1138.920, 1200.000],
  ["met4", 1193.320, 1200.000],
  ["met4", 1247.720, 1200.000],
  ["met4", 1302.120, 1200.000],
  ["met4", 1356.520, 1200.000],
  ["met4", 1410.920, 1200.000],
  ["met4", 1465.320, 1200.000],
  ["met4", 1519.720, 1200.000],
  ["met4", 1574.120, 1200.000],
  ["met4", 1628.520, 1200.000],
  ["met4", 1682.920, 1200.000],
  ["met4", 1737.320, 1200.000],
  ["met4", 1791.720, 1200.000],
  ["met4", 1846.120, 1200.000],
  ["met4", 1900.520, 1200.000],
  ["met4", 1954.920, 1200.000],
  ["met4", 2009.320, 1200.000],
  ["met4", 2063.720, 1200.000],
  ["met4", 2118.120, 1200.000],
  ["met4", 2172.520, 1200.000],
  ["met4", 2226.920, 1200.000],
  ["met4", 2281.320, 1200.000],
  ["met4", 2335.720, 1200.000],
  ["met4", 2390.120, 1200.000],
  ["met4", 2444.520, 1200.000],
  ["met4", 2498.920, 1200.000],
  ["met4", 2553.320, 1200.000],
  ["met4", 50.920, 1300.000],
  ["met4", 105.320, 1300.000],
  ["met4", 159.720, 1300.000],
  ["met4", 214.120, 1300.000],
  ["met4", 268.520, 1300.000],
  ["met4", 322.920, 1300.000],
  ["met4", 377.320, 1300.000],
  ["met4", 431.720, 1300.000],
  ["met4", 486.120, 1300.000],
  ["met4", 540.520, 1300.000],
  ["met4", 594.920, 1300.000],
  ["met4", 649.320, 1300.000],
  ["met4", 703.720, 1300.000],
  ["met4", 758.120, 1300.000],
  ["met4", 812.520, 1300.000],
  ["met4", 866.920, 1300.000],
  ["met4", 921.320, 1300.000],
  ["met4", 975.720, 1300.000],
  ["met4", 1030.120, 1300.000],
  ["met4", 1084.520, 1300.000],
  ["met4", 1138.920, 1300.000],
  ["met4", 1193.320, 1300.000],
  ["met4", 1247.720, 1300.000],
  ["met4", 50.920, 1400.000],
  ["met4", 105.320, 1400.000],
  ["met4", 159.720, 1400.000],
  ["met4", 214.120, 1400.000],
  ["met4", 268.520, 1400.000],
  ["met4", 322.920, 1400.000],
  ["met4", 377.320, 1400.000],
  ["met4", 431.720, 1400.000],
  ["met4", 486.120, 1400.000],
  ["met4", 540.520, 1400.000],
  ["met4", 594.920, 1400.000],
  ["met4", 649.320, 1400.000],
  ["met4", 703.720, 1400.000],
  ["met4", 758.120, 1400.000],
  ["met4", 812.520, 1400.000],
  ["met4", 866.920, 1400.000],
  ["met4", 921.320, 1400.000],
  ["met4", 975.720, 1400.000],
  ["met4", 1030.120, 1400.000],
  ["met4", 1084.520, 1400.000],
  ["met4", 1138.920, 1400.000],
  ["met4", 1193.320, 1400.000],
  ["met4", 1247.720, 1400.000],
  ["met4", 50.920, 1500.000],
  ["met4", 105.320, 1500.000],
  ["met4", 159.720, 1500.000],
  ["met4", 214.120, 1500.000],
  ["met4", 268.520, 1500.000],
  ["met4", 322.920, 1500.000],
  ["met4", 377.320, 1500.000],
  ["met4", 431.720, 1500.000],
  ["met4", 486.120, 1500.000],
  ["met4", 540.520, 1500.000],
  ["met4", 594.920, 1500.000],
  ["met4", 649.320, 1500.000],
  ["met4", 703.720, 1500.000],
  ["met4", 758.120, 1500.000],
  ["met4", 812.520, 1500.000],
  ["met4", 866.920, 1500.000],
  ["met4", 921.320, 1500.000],
  ["met4", 975.720, 1500.000],
  ["met4", 1030.120, 1500.000],
  ["met4", 1084.520, 1500.000],
  ["met4", 1138.920, 1500.000],
  ["met4", 1193.320, 1500.000],
  ["met4", 1247.720, 1500.000],
  ["met4", 50.920, 1600.000],
  ["met4", 105.320, 1600.000],
  ["met4", 159.720, 1600.000],
  ["met4", 214.120, 1600.000],
  ["met4", 268.520, 1600.000],
  ["met4", 322.920, 1600.000],
  ["met4", 377.320, 1600.000],
  ["met4", 431.720, 1600.000],
  ["met4", 486.120, 1600.000],
  ["met4", 540.520, 1600.000],
  ["met4", 594.920, 1600.000],
  ["met4", 649.320, 1600.000],
  ["met4", 703.720, 1600.000],
  ["met4", 758.120, 1600.000],
  ["met4", 812.520, 1600.000],
  ["met4", 866.920, 1600.000],
  ["met4", 921.320, 1600.000],
  ["met4", 975.720, 1600.000],
  ["met4", 1030.120, 1600.000],
  ["met4", 1084.520, 1600.000],
  ["met4", 1138.920, 1600.000],
  ["met4", 1193.320, 1600.000],
  ["met4", 1247.720, 1600.000],
  ["met4", 540.520, 1700.000],
  ["met5", 552.280, 1700.000],
  ["met4", 1084.520, 1700.000],
  ["met4", 1138.920, 1700.000],
  ["met4", 1193.320, 1700.000],
  ["met4", 1247.720, 1700.000],
  ["met4", 540.520, 1800.000],
  ["met5", 552.280, 1800.000],
  ["met4", 1084.520, 1800.000],
  ["met4", 1138.920, 1800.000],
  ["met4", 1193.320, 1800.000],
  ["met4", 1247.720, 1800.000],
  ["met4", 540.520, 1900.000],
  ["met5", 552.280, 1900.000],
  ["met4", 1084.520, 1900.000],
  ["met4", 1138.920, 1900.000],
  ["met4", 1193.320, 1900.000],
  ["met4", 1247.720, 1900.000],
  ["met4", 540.520, 2000.000],
  ["met5", 552.280, 2000.000],
  ["met4", 1084.520, 2000.000],
  ["met4", 1138.920, 2000.000],
  ["met4", 1193.320, 2000.000],
  ["met4", 1247.720, 2000.000],
  ["met4", 50.920, 2100.000],
  ["met4", 105.320, 2100.000],
  ["met4", 159.720, 2100.000],
  ["met4", 214.120, 2100.000],
  ["met4", 268.520, 2100.000],
  ["met4", 322.920, 2100.000],
  ["met4", 377.320, 2100.000],
  ["met4", 431.720, 2100.000],
  ["met4", 486.120, 2100.000],
  ["met4", 540.520, 2100.000],
  ["met4", 594.920, 2100.000],
  ["met4", 649.320, 2100.000],
  ["met4", 703.720, 2100.000],
  ["met4", 758.120, 2100.000],
  ["met4", 812.520, 2100.000],
  ["met4", 866.920, 2100.000],
  ["met4", 921.320, 2100.000],
  ["met4", 975.720, 2100.000],
  ["met4", 1030.120, 2100.000],
  ["met4", 1084.520, 2100.000],
  ["met4", 1138.920, 2100.000],
  ["met4", 1193.320, 2100.000],
  ["met4", 1247.720, 2100.000],
  ["met4", 540.520, 2200.000],
  ["met5", 552.280, 2200.000],
  ["met4", 1084.520, 2200.000],
  ["met4", 1138.920, 2200.000],
  ["met4", 1193.320, 2200.000],
  ["met4", 1247.720, 2200.000],
  ["met4", 540.520, 2300.000],
  ["met5", 552.280, 2300.000],
  ["met4", 1084.520, 2300.000],
  ["met4", 1138.920, 2300.000],
  ["met4", 1193.320, 2300.000],
  ["met4", 1247.720, 2300.000],
  ["met4", 540.520, 2400.000],
  ["met5", 552.280, 2400.000],
  ["met4", 1084.520, 2400.000],
  ["met4", 1138.920, 2400.000],
  ["met4", 1193.320, 2400.000],
  ["met4", 1247.720, 2400.000],
  ["met4", 540.520, 2500.000],
  ["met5", 552.280, 2500.000],
  ["met4", 1084.520, 2500.000],
  ["met4", 1138.920, 2500.000],
  ["met4", 1193.320, 2500.000],
  ["met4", 1247.720, 2500.000],
]
sources.VSS = [
  ["met5", 280.690, 50.000],
  ["met4", 513.320, 50.000],
  ["met4", 567.720, 50.000],
  ["met4", 622.120, 50.000],
  ["met4", 676.520, 50.000],
  ["met4", 730.920, 50.000],
  ["met4", 785.320, 50.000],
  ["met4", 839.720, 50.000],
  ["met4", 894.120, 50.000],
  ["met4", 948.520, 50.000],
  ["met4", 1002.920, 50.000],
  ["met4", 1057.320, 50.000],
  ["met4", 1111.720, 50.000],
  ["met4", 1166.120, 50.000],
  ["met4", 1220.520, 50.000],
  ["met4", 1274.920, 50.000],
  ["met4", 1329.320, 50.000],
  ["met4", 1383.720, 50.000],
  ["met4", 1438.120, 50.000],
  ["met4", 1492.520, 50.000],
  ["met5", 2020.820, 50.000],
  ["met4", 2036.520, 50.000],
  ["met5", 280.690, 150.000],
  ["met4", 513.320, 150.000],
  ["met4", 567.720, 150.000],
  ["met4", 622.120, 150.000],
  ["met4", 676.520, 150.000],
  ["met4", 730.920, 150.000],
  ["met4", 785.320, 150.000],
  ["met4", 839.720, 150.000],
  ["met4", 894.120, 150.000],
  ["met4", 948.520, 150.000],
  ["met4", 1002.920, 150.000],
  ["met4", 1057.320, 150.000],
  ["met4", 1111.720, 150.000],
  ["met4", 1166.120, 150.000],
  ["met4", 1220.520, 150.000],
  ["met4", 1274.920, 150.000],
  ["met4", 1329.320, 150.000],
  ["met4", 1383.720, 150.000],
  ["met4", 1438.120, 150.000],
  ["met4", 1492.520, 150.000],
  ["met5", 2020.820, 150.000],
  ["met4", 2036.520, 150.000],
  ["met5", 280.690, 250.000],
  ["met4", 513.320, 250.000],
  ["met4", 567.720, 250.000],
  ["met4", 622.120, 250.000],
  ["met4", 676.520, 250.000],
  ["met4", 730.920, 250.000],
  ["met4", 785.320, 250.000],
  ["met4", 839.720, 250.000],
  ["met4", 894.120, 250.000],
  ["met4", 948.520, 250.000],
  ["met4", 1002.920, 250.000],
  ["met4", 1057.320, 250.000],
  ["met4", 1111.720, 250.000],
  ["met4", 1166.120, 250.000],
  ["met4", 1220.520, 250.000],
  ["met4", 1274.920, 250.000],
  ["met4", 1329.320, 250.000],
  ["met4", 1383.720, 250.000],
  ["met4", 1438.120, 250.000],
  ["met4", 1492.520, 250.000],
  ["met5", 2020.820, 250.000],
  ["met4", 2036.520, 250.000],
  ["met5", 280.690, 350.000],
  ["met4", 513.320, 350.000],
  ["met4", 567.720, 350.000],
  ["met4", 622.120, 350.000],
  ["met4", 676.520, 350.000],
  ["met4", 730.920, 350.000],
  ["met4", 785.320, 350.000],
  ["met4", 839.720, 350.000],
  ["met4", 894.120, 350.000],
  ["met4", 948.520, 350.000],
  ["met4", 1002.920, 350.000],
  ["met4", 1057.320, 350.000],
  ["met4", 1111.720, 350.000],
  ["met4", 1166.120, 350.000],
  ["met4", 1220.520, 350.000],
  ["met4", 1274.920, 350.000],
  ["met4", 1329.320, 350.000],
  ["met4", 1383.720, 350.000],
  ["met4", 1438.120, 350.000],
  ["met4", 1492.520, 350.000],
  ["met5", 2020.820, 350.000],
  ["met4", 2036.520, 350.000],
  ["met4", 23.720, 450.000],
  ["met4", 78.120, 450.000],
  ["met4", 132.520, 450.000],
  ["met4", 186.920, 450.000],
  ["met4", 241.320, 450.000],
  ["met4", 295.720, 450.000],
  ["met4", 350.120, 450.000],
  ["met4", 404.520, 450.000],
  ["met4", 458.920, 450.000],
  ["met4", 513.320, 450.000],
  ["met4", 567.720, 450.000],
  ["met4", 622.120, 450.000],
  ["met4", 676.520, 450.000],
  ["met4", 730.920, 450.000],
  ["met4", 785.320, 450.000],
  ["met4", 839.720, 450.000],
  ["met4", 894.120, 450.000],
  ["met4", 948.520, 450.000],
  ["met4", 1002.920, 450.000],
  ["met4", 1057.320, 450.000],
  ["met4", 1111.720, 450.000],
  ["met4", 1166.120, 450.000],
  ["met4", 1220.520, 450.000],
  ["met4", 1274.920, 450.000],
  ["met4", 1329.320, 450.000],
  ["met4", 1383.720, 450.000],
  ["met4", 1438.120, 450.000],
  ["met4", 1492.520, 450.000],
  ["met4", 1546.920, 450.000],
  ["met4", 1601.320, 450.000],
  ["met4", 1655.720, 450.000],
  ["met4", 1710.120, 450.000],
  ["met4", 1764.520, 450.000],
  ["met4", 1818.920, 450.000],
  ["met4", 1873.320, 450.000],
  ["met4", 1927.720, 450.000],
  ["met4", 1982.120, 450.000],
  ["met4", 2036.520, 450.000],
  ["met4", 2090.920, 450.000],
  ["met4", 2145.320, 450.000],
  ["met4", 2199.720, 450.000],
  ["met4", 2254.120, 450.000],
  ["met4", 2308.520, 450.000],
  ["met4", 2362.920, 450.000],
  ["met4", 2417.320, 450.000],
  ["met4", 2471.720, 450.000],
  ["met4", 2526.120, 450.000],
  ["met4", 23.720, 550.000],
  ["met4", 78.120, 550.000],
  ["met4", 132.520, 550.000],
  ["met4", 186.920, 550.000],
  ["met4", 241.320, 550.000],
  ["met4", 295.720, 550.000],
  ["met4", 350.120, 550.000],
  ["met4", 404.520, 550.000],
  ["met4", 458.920, 550.000],
  ["met4", 513.320, 550.000],
  ["met4", 567.720, 550.000],
  ["met4", 622.120, 550.000],
  ["met4", 676.520, 550.000],
  ["met4", 730.920, 550.000],
  ["met4", 785.320, 550.000],
  ["met4", 839.720, 550.000],
  ["met4", 894.120, 550.000],
  ["met4", 948.520, 550.000],
  ["met4", 1002.920, 550.000],
  ["met4", 1057.320, 550.000],
  ["met4", 1111.720, 550.000],
  ["met4", 1166.120, 550.000],
  ["met4", 1220.520, 550.000],
  ["met4", 1274.920, 550.000],
  ["met4", 1329.320, 550.000],
  ["met4", 1383.720, 550.000],
  ["met4", 1438.120, 550.000],
  ["met4", 1492.520, 550.000],
  ["met5", 2020.820, 550.000],
  ["met4", 2036.520, 550.000],
  ["met4", 23.720, 650.000],
  ["met4", 78.120, 650.000],
  ["met4", 132.520, 650.000],
  ["met4", 186.920, 650.000],
  ["met4", 241.320, 650.000],
  ["met4", 295.720, 650.000],
  ["met4", 350.120, 650.000],
  ["met4", 404.520, 650.000],
  ["met4", 458.920, 650.000],
  ["met4", 513.320, 650.000],
  ["met4", 567.720, 650.000],
  ["met4", 622.120, 650.000],
  ["met4", 676.520, 650.000],
  ["met4", 730.920, 650.000],
  ["met4", 785.320, 650.000],
  ["met4", 839.720, 650.000],
  ["met4", 894.120, 650.000],
  ["met4", 948.520, 650.000],
  ["met4", 1002.920, 650.000],
  ["met4", 1057.320, 650.000],
  ["met4", 1111.720, 650.000],
  ["met4", 1166.120, 650.000],
  ["met4", 1220.520, 650.000],
  ["met4", 1274.920, 650.000],
  ["met4", 1329.320, 650.000],
  ["met4", 1383.720, 650.000],
  ["met4", 1438.120, 650.000],
  ["met4", 1492.520, 650.000],
  ["met5", 2020.820, 650.000],
  ["met4", 2036.520, 650.000],
  ["met4", 23.720, 750.000],
  ["met4", 78.120, 750.000],
  ["met4", 132.520, 750.000],
  ["met4", 186.920, 750.000],
  ["met4", 241.320, 750.000],
  ["met4", 295.720, 750.000],
  ["met4", 350.120, 750.000],
  ["met4", 404.520, 750.000],
  ["met4", 458.920, 750.000],
  ["met4", 513.320, 750.000],
  ["met4", 567.720, 750.000],
  ["met4", 622.120, 750.000],
  ["met4", 676.520, 750.000],
  ["met4", 730.920, 750.000],
  ["met4", 785.320, 750.000],
  ["met4", 839.720, 750.000],
  ["met4", 894.120, 750.000],
  ["met4", 948.520, 750.000],
  ["met4", 1002.920, 750.000],
  ["met4", 1057.320, 750.000],
  ["met4", 1111.720, 750.000],
  ["met4", 1166.120, 750.000],
  ["met4", 1220.520, 750.000],
  ["met4", 1274.920, 750.000],
  ["met4", 1329.320, 750.000],
  ["met4", 1383.720, 750.000],
  ["met4", 1438.120, 750.000],
  ["met4", 1492.520, 750.000],
  ["met5", 2020.820, 750.000],
  ["met4", 2036.520, 750.000],
  ["met4", 23.720, 850.000],
  ["met4", 78.120, 850.000],
  ["met4", 132.520, 850.000],
  ["met4", 186.920, 850.000],
  ["met4", 241.320, 850.000],
  ["met4", 295.720, 850.000],
  ["met4", 350.120, 850.000],
  ["met4", 404.520, 850.000],
  ["met4", 458.920, 850.000],
  ["met4", 513.320, 850.000],
  ["met4", 567.720, 850.000],
  ["met4", 622.120, 850.000],
  ["met4", 676.520, 850.000],
  ["met4", 730.920, 850.000],
  ["met4", 785.320, 850.000],
  ["met4", 839.720, 850.000],
  ["met4", 894.120, 850.000],
  ["met4", 948.520, 850.000],
  ["met4", 1002.920, 850.000],
  ["met4", 1057.320, 850.000],
  ["met4", 1111.720, 850.000],
  ["met4", 1166.120, 850.000],
  ["met4", 1220.520, 850.000],
  ["met4", 1274.920, 850.000],
  ["met4", 1329.320, 850.000],
  ["met4", 1383.720, 850.000],
  ["met4", 1438.120, 850.000],
  ["met4", 1492.520, 850.000],
  ["met5", 2020.820, 850.000],
  ["met4", 2036.520, 850.000],
  ["met4", 23.720, 950.000],
  ["met4", 78.120, 950.000],
  ["met4", 132.520, 950.000],
  ["met4", 186.920, 950.000],
  ["met4", 241.320, 950.000],
  ["met4", 295.720, 950.000],
  ["met4", 350.120, 950.000],
  ["met4", 404.520, 950.000],
  ["met4", 458.920, 950.000],
  ["met4", 513.320, 950.000],
  ["met4", 567.720, 950.000],
  ["met4", 622.120, 950.000],
  ["met4", 676.520, 950.000],
  ["met4", 730.920, 950.000],
  ["met4", 785.320, 950.000],
  ["met4", 839.720, 950.000],
  ["met4", 894.120, 950.000],
  ["met4", 948.520, 950.000],
  ["met4", 1002.920, 950.000],
  ["met4", 1057.320, 950.000],
  ["met4", 1111.720, 950.000],
  ["met4", 1166.120, 950.000],
  ["met4", 1220.520, 950.000],
  ["met4", 1274.920, 950.000],
  ["met4", 1329.320, 950.000],
  ["met4", 1383.720, 950.000],
  ["met4", 1438.120, 950.000],
  ["met4", 1492.520, 950.000],
  ["met4", 1546.920, 950.000],
  ["met4", 1601.320, 950.000],
  ["met4", 1655.720, 950.000],
  ["met4", 1710.120, 950.000],
  ["met4", 1764.520, 950.000],
  ["met4", 1818.920, 950.000],
  ["met4", 1873.320, 950.000],
  ["met4", 1927.720, 950.000],
  ["met4", 1982.120, 950.000],
  ["met4", 2036.520, 950.000],
  ["met4", 2090.920, 950.000],
  ["met4", 2145.320, 950.000],
  ["met4", 2199.720, 950.000],
  ["met4", 2254.120, 950.000],
  ["met4", 2308.520, 950.000],
  ["met4", 2362.920, 950.000],
  ["met4", 2417.320, 950.000],
  ["met4", 2471.720, 950.000],
  ["met4", 2526.120, 950.000],
  ["met4", 23.720, 1050.000],
  ["met4", 78.120, 1050.000],
  ["met4", 132.520, 1050.000],
  ["met4", 186.920, 1050.000],
  ["met4", 241.320, 1050.000],
  ["met4", 295.720, 1050.000],
  ["met4", 350.120, 1050.000],
  ["met4", 404.520, 1050.000],
  ["met4", 458.920, 1050.000],
  ["met4", 513.320, 1050.000],
  ["met4", 567.720, 1050.000],
  ["met4", 622.120, 1050.000],
  ["met4", 676.520, 1050.000],
  ["met4", 730.920, 1050.000],
  ["met4", 785.320, 1050.000],
  ["met4", 839.720, 1050.000],
  ["met4", 894.120, 1050.000],
  ["met4", 948.520, 1050.000],
  ["met4", 1002.920, 1050.000],
  ["met4", 1057.320, 1050.000],
  ["met4", 1111.720, 1050.000],
  ["met4", 1166.120, 1050.000],
  ["met4", 1220.520, 1050.000],
  ["met4", 1274.920, 1050.000],
  ["met4", 1329.320, 1050.000],
  ["met4", 1383.720, 1050.000],
  ["met4", 1438.120, 1050.000],
  ["met4", 1492.520, 1050.000],
  ["met4", 1546.920, 1050.000],
  ["met4", 1601.320, 1050.000],
  ["met4", 1655.720, 1050.000],
  ["met4", 1710.120, 1050.000],
  ["met4", 1764.520, 1050.000],
  ["met4", 1818.920, 1050.000],
  ["met4", 1873.320, 1050.000],
  ["met4", 1927.720, 1050.000],
  ["met4", 1982.120, 1050.000],
  ["met4", 2036.520, 1050.000],
  ["met4", 2090.920, 1050.000],
  ["met4", 2145.320, 1050.000],
  ["met4", 2199.720, 1050.000],
  ["met4", 2254.120, 1050.000],
  ["met4", 2308.520, 1050.000],
  ["met4", 2362.920, 1050.000],
  ["met4", 2417.320, 1050.000],
  ["met4", 2471.720, 1050.000],
  ["met4", 2526.120, 1050.000],
  ["met4", 23.720, 1150.000],
  ["met4", 78.120, 1150.000],
  ["met4", 132.520, 1150.000],
  ["met4", 186.920, 1150.000],
  ["met4", 241.320, 1150.000],
  ["met4", 295.720, 1150.000],
  ["met4", 350.120, 1150.000],
  ["met4", 404.520, 1150.000],
  ["met4", 458.920, 1150.000],
  ["met4", 513.320, 1150.000],
  ["met4", 567.720, 1150.000],
  ["met4", 622.120, 1150.000],
  ["met4", 676.520, 1150.000],
  ["met4", 730.920, 1150.000],
  ["met4", 785.320, 1150.000],
  ["met4", 839.720, 1150.000],
  ["met4", 894.120, 1150.000],
  ["met4", 948.520, 1150.000],
  ["met4", 1002.920, 1150.000],
  ["met4", 1057.320, 1150.000],
  ["met4", 1111.720, 1150.000],
  ["met4", 1166.120, 1150.000],
  ["met4", 1220.520, 1150.000],
  ["met4", 1274.920, 1150.000],
  ["met4", 1329.320, 1150.000],
  ["met4", 1383.720, 1150.000],
  ["met4", 1438.120, 1150.000],
  ["met4", 1492.520, 1150.000],
  ["met4", 1546.920, 1150.000],
  ["met4", 1601.320, 1150.000],
  ["met4", 1655.720, 1150.000],
  ["met4", 1710.120, 1150.000],
  ["met4", 1764.520, 1150.000],
  ["met4", 1818.920, 1150.000],
  ["met4", 1873.320, 1150.000],
  ["met4", 1927.720, 1150.000],
  ["met4", 1982.120, 1150.000],
  ["met4", 2036.520, 1150.000],
  ["met4", 2090.920, 1150.000],
  ["met4", 2145.320, 1150.000],
  ["met4", 2199.720, 1150.000],
  ["met4", 2254.120, 1150.000],
  ["met4", 2308.520, 1150.000],
  ["met4", 2362.920, 1150.000],
  ["met4", 2417.320, 1150.000],
  ["met4", 2471.720, 1150.000],
  ["met4", 2526.120, 1150.000],
  ["met4", 23.720, 1250.000],
  ["met4", 78.120, 1250.000],
  ["met4", 132.520, 1250.000],
  ["met4", 186.920, 1250.000],
  ["met4", 241.320, 1250.000],
  ["met4", 295.720, 1250.000],
  ["met4", 350.120, 1250.000],
  ["met4", 404.520, 1250.000],
  ["met4", 458.920, 1250.000],
  ["met4", 513.320, 1250.000],
  ["met4", 567.720, 1250.000],
  ["met4", 622.120, 1250.000],
  ["met4", 676.520, 1250.000],
  ["met4", 730.920, 1250.000],
  ["met4", 785.320, 1250.000],
  ["met4", 839.720, 1250.000],
  ["met4", 894.120, 1250.000],
  ["met4", 948.520, 1250.000],
  ["met4", 1002.920, 1250.000],
  ["met4", 1057.320, 1250.000],
  ["met4", 1111.720, 1250.000],
  ["met4", 1166.120, 1250.000],
  ["met4", 1220.520, 1250.000],
  ["met4", 1274.920, 1250.000],
  ["met4", 1329.320, 1250.000],
  ["met4", 1383.720, 1250.000],
  ["met4", 1438.120, 1250.000],
  ["met4", 1492.520, 1250.000],
  ["met4", 1546.920, 1250.000],
  ["met4", 1601.320, 1250.000],
  ["met4", 1655.720, 1250.000],
  ["met4", 1710.120, 1250.000],
  ["met4", 1764.520, 1250.000],
  ["met4", 1818.920, 1250.000],
  ["met4", 1873.320, 1250.000],
  ["met4", 1927.720, 1250.000],
  ["met4", 1982.120, 1250.000],
  ["met4", 2036.520, 1250.000],
  ["met4", 2090.920, 1250.000],
  ["met4", 2145.320, 1250.000],
  ["met4", 2199.720, 1250.000],
  ["met4", 2254.120, 1250.000],
  ["met4", 2308.520, 1250.000],
  ["met4", 2362.920, 1250.000],
  ["met4", 2417.320, 1250.000],
  ["met4", 2471.720, 1250.000],
  ["met4", 2526.120, 1250.000],
  ["met4", 23.720, 1350.000],
  ["met4", 78.120, 1350.000],
  ["met4", 132.520, 1350.000],
  ["met4", 186.920, 1350.000],
  ["met4", 241.320, 1350.000],
  ["met4", 295.720, 1350.000],
  ["met4", 350.120, 1350.000],
  ["met4", 404.520, 1350.000],
  ["met4", 458.920, 1350.000],
  ["met4", 513.320, 1350.000],
  ["met4", 567.720, 1350.000],
  ["met4", 622.120, 1350.000],
  ["met4", 676.520, 1350.000],
  ["met4", 730.920, 1350.000],
  ["met4", 785.320, 1350.000],
  ["met4", 839.720, 1350.000],
  ["met4", 894.120, 1350.000],
  ["met4", 948.520, 1350.000],
  ["met4", 1002.920, 1350.000],
  ["met4", 1057.320, 1350.000],
  ["met4", 1111.720, 1350.000],
  ["met4", 1166.120, 1350.000],
  ["met4", 1220.520, 1350.000],
  ["met4", 1274.920, 1350.000],
  ["met4", 23.720, 1450.000],
  ["met4", 78.120, 1450.000],
  ["met4", 132.520, 1450.000],
  ["met4", 186.920, 1450.000],
  ["met4", 241.320, 1450.000],
  ["met4", 295.720, 1450.000],
  ["met4", 350.120, 1450.000],
  ["met4", 404.520, 1450.000],
  ["met4", 458.920, 1450.000],
  ["met4", 513.320, 1450.000],
  ["met4", 567.720, 1450.000],
  ["met4", 622.120, 1450.000],
  ["met4", 676.520, 1450.000],
  ["met4", 730.920, 1450.000],
  ["met4", 785.320, 1450.000],
  ["met4", 839.720, 1450.000],
  ["met4", 894.120, 1450.000],
  ["met4", 948.520, 1450.000],
  ["met4", 1002.920, 1450.000],
  ["met4", 1057.320, 1450.000],
  ["met4", 1111.720, 1450.000],
  ["met4", 1166.120, 1450.000],
  ["met4", 1220.520, 1450.000],
  ["met4", 1274.920, 1450.000],
  ["met4", 23.720, 1550.000],
  ["met4", 78.120, 1550.000],
  ["met4", 132.520, 1550.000],
  ["met4", 186.920, 1550.000],
  ["met4", 241.320, 1550.000],
  ["met4", 295.720, 1550.000],
  ["met4", 350.120, 1550.000],
  ["met4", 404.520, 1550.000],
  ["met4", 458.920, 1550.000],
  ["met4", 513.320, 1550.000],
  ["met4", 567.720, 1550.000],
  ["met4", 622.120, 1550.000],
  ["met4", 676.520, 1550.000],
  ["met4", 730.920, 1550.000],
  ["met4", 785.320, 1550.000],
  ["met4", 839.720, 1550.000],
  ["met4", 894.120, 1550.000],
  ["met4", 948.520, 1550.000],
  ["met4", 1002.920, 1550.000],
  ["met4", 1057.320, 1550.000],
  ["met4", 1111.720, 1550.000],
  ["met4", 1166.120, 1550.000],
  ["met4", 1220.520, 1550.000],
  ["met4", 1274.920, 1550.000],
  ["met4", 23.720, 1650.000],
  ["met4", 78.120, 1650.000],
  ["met4", 132.520, 1650.000],
  ["met4", 186.920, 1650.000],
  ["met4", 241.320, 1650.000],
  ["met4", 295.720, 1650.000],
  ["met4", 350.120, 1650.000],
  ["met4", 404.520, 1650.000],
  ["met4", 458.920, 1650.000],
  ["met4", 513.320, 1650.000],
  ["met4", 567.720, 1650.000],
  ["met4", 622.120, 1650.000],
  ["met4", 676.520, 1650.000],
  ["met4", 730.920, 1650.000],
  ["met4", 785.320, 1650.000],
  ["met4", 839.720, 1650.000],
  ["met4", 894.120, 1650.000],
  ["met4", 948.520, 1650.000],
  ["met4", 1002.920, 1650.000],
  ["met4", 1057.320, 1650.000],
  ["met4", 1111.720, 1650.000],
  ["met4", 1166.120, 1650.000],
  ["met4", 1220.520, 1650.000],
  ["met4", 1274.920, 1650.000],
  ["met4", 513.320, 1750.000],
  ["met5", 550.580, 1750.000],
  ["met4", 1057.320, 1750.000],
  ["met4", 1111.720, 1750.000],
  ["met4", 1166.120, 1750.000],
  ["met4", 1220.520, 1750.000],
  ["met4", 1274.920, 1750.000],
  ["met4", 513.320, 1850.000],
  ["met5", 550.580, 1850.000],
  ["met4", 1057.320, 1850.000],
  ["met4", 1111.720, 1850.000],
  ["met4", 1166.120, 1850.000],
  ["met4", 1220.520, 1850.000],
  ["met4", 1274.920, 1850.000],
  ["met4", 513.320, 1950.000],
  ["met5", 550.580, 1950.000],
  ["met4", 1057.320, 1950.000],
  ["met4", 1111.720, 1950.000],
  ["met4", 1166.120, 1950.000],
  ["met4", 1220.520, 1950.000],
  ["met4", 1274.920, 1950.000],
  ["met4", 513.320, 2050.000],
  ["met5", 550.580, 2050.000],
  ["met4", 1057.320, 2050.000],
  ["met4", 1111.720, 2050.000],
  ["met4", 1166.120, 2050.000],
  ["met4", 1220.520, 2050.000],
  ["met4", 1274.920, 2050.000],
  ["met4", 513.320, 2150.000],
  ["met5", 550.580, 2150.000],
  ["met4", 1057.320, 2150.000],
  ["met4", 1111.720, 2150.000],
  ["met4", 1166.120, 2150.000],
  ["met4", 1220.520, 2150.000],
  ["met4", 1274.920, 2150.000],
  ["met4", 513.320, 2250.000],
  ["met5", 550.580, 2250.000],
  ["met4", 1057.320, 2250.000],
  ["met4", 1111.720, 2250.000],
  ["met4", 1166.120, 2250.000],
  ["met4", 1220.520, 2250.000],
  ["met4", 1274.920, 2250.000],
  ["met4", 513.320, 2350.000],
  ["met5", 550.580, 2350.000],
  ["met4", 1057.320, 2350.000],
  ["met4", 1111.720, 2350.000],
  ["met4", 1166.120, 2350.000],
  ["met4", 1220.520, 2350.000],
  ["met4", 1274.920, 2350.000],
  ["met4", 513.320, 2450.000],
  ["met5", 550.580, 2450.000],
  ["met4", 1057.320, 2450.000],
  ["met4", 1111.720, 2450.000],
  ["met4", 1166.120, 2450.000],
  ["met4", 1220.520, 2450.000],
  ["met4", 1274.920, 2450.000],
]
