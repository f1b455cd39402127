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
reason = "the typical-only Liberty limits these pins to 0.04 ns, which no cell meets at ss; the flow repairs them to 0.15 ns from its Liberty copy, and the project's macro pin slew check (make macro-pin-slew) holds every one of them to 0.15 ns on the final layout at each corner and mode"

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
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave.early_first*", "u_ahb_slave.early_second*"]
modes = ["func"]
reason = "the hresetn pin clears the two flops that hold an address phase taken while the reset synchronizer releases, so that ahb_readyout is high throughout the reset; their inputs are low at the pin's release, since AHB-Lite keeps HTRANS IDLE while hresetn is low and a master's first address phase is sampled on the hclk edge after the one at which it leaves reset; the bench asserts IDLE in reset and ahb_readyout high from the pin's fall"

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

# feed points: the chip grid's met5 straps (100 um pitch; VDD on y = 30.72 um + k 100 um and VSS on
# y = 80.72 um + k 100 um in release 1.6's block coordinates, that is 24.32 um and 74.32 um above the notch's inner
# corner, modulo the pitch) cross the block's met4 straps there and lie on its met5 straps over the SRAMs; made by
# scripts/power_sources.tcl
[power]
sources.VDD = [
  ["met4", 540.520, 30.720],
  ["met4", 594.920, 30.720],
  ["met4", 649.320, 30.720],
  ["met4", 703.720, 30.720],
  ["met4", 758.120, 30.720],
  ["met4", 812.520, 30.720],
  ["met4", 866.920, 30.720],
  ["met4", 921.320, 30.720],
  ["met4", 975.720, 30.720],
  ["met4", 1030.120, 30.720],
  ["met4", 1084.520, 30.720],
  ["met4", 1138.920, 30.720],
  ["met4", 1193.320, 30.720],
  ["met4", 1247.720, 30.720],
  ["met4", 1302.120, 30.720],
  ["met4", 1846.120, 30.720],
  ["met5", 282.390, 130.720],
  ["met4", 540.520, 130.720],
  ["met4", 594.920, 130.720],
  ["met4", 649.320, 130.720],
  ["met4", 703.720, 130.720],
  ["met4", 758.120, 130.720],
  ["met4", 812.520, 130.720],
  ["met4", 866.920, 130.720],
  ["met4", 921.320, 130.720],
  ["met4", 975.720, 130.720],
  ["met4", 1030.120, 130.720],
  ["met4", 1084.520, 130.720],
  ["met4", 1138.920, 130.720],
  ["met4", 1193.320, 130.720],
  ["met4", 1247.720, 130.720],
  ["met4", 1302.120, 130.720],
  ["met5", 1833.280, 130.720],
  ["met4", 1846.120, 130.720],
  ["met5", 282.390, 230.720],
  ["met4", 540.520, 230.720],
  ["met4", 594.920, 230.720],
  ["met4", 649.320, 230.720],
  ["met4", 703.720, 230.720],
  ["met4", 758.120, 230.720],
  ["met4", 812.520, 230.720],
  ["met4", 866.920, 230.720],
  ["met4", 921.320, 230.720],
  ["met4", 975.720, 230.720],
  ["met4", 1030.120, 230.720],
  ["met4", 1084.520, 230.720],
  ["met4", 1138.920, 230.720],
  ["met4", 1193.320, 230.720],
  ["met4", 1247.720, 230.720],
  ["met4", 1302.120, 230.720],
  ["met5", 1833.280, 230.720],
  ["met4", 1846.120, 230.720],
  ["met5", 282.390, 330.720],
  ["met4", 540.520, 330.720],
  ["met4", 594.920, 330.720],
  ["met4", 649.320, 330.720],
  ["met4", 703.720, 330.720],
  ["met4", 758.120, 330.720],
  ["met4", 812.520, 330.720],
  ["met4", 866.920, 330.720],
  ["met4", 921.320, 330.720],
  ["met4", 975.720, 330.720],
  ["met4", 1030.120, 330.720],
  ["met4", 1084.520, 330.720],
  ["met4", 1138.920, 330.720],
  ["met4", 1193.320, 330.720],
  ["met4", 1247.720, 330.720],
  ["met4", 1302.120, 330.720],
  ["met5", 1833.280, 330.720],
  ["met4", 1846.120, 330.720],
  ["met4", 50.920, 430.720],
  ["met4", 105.320, 430.720],
  ["met4", 159.720, 430.720],
  ["met4", 214.120, 430.720],
  ["met4", 268.520, 430.720],
  ["met4", 322.920, 430.720],
  ["met4", 377.320, 430.720],
  ["met4", 431.720, 430.720],
  ["met4", 486.120, 430.720],
  ["met4", 540.520, 430.720],
  ["met4", 594.920, 430.720],
  ["met4", 649.320, 430.720],
  ["met4", 703.720, 430.720],
  ["met4", 758.120, 430.720],
  ["met4", 812.520, 430.720],
  ["met4", 866.920, 430.720],
  ["met4", 921.320, 430.720],
  ["met4", 975.720, 430.720],
  ["met4", 1030.120, 430.720],
  ["met4", 1084.520, 430.720],
  ["met4", 1138.920, 430.720],
  ["met4", 1193.320, 430.720],
  ["met4", 1247.720, 430.720],
  ["met4", 1302.120, 430.720],
  ["met4", 1356.520, 430.720],
  ["met4", 1410.920, 430.720],
  ["met4", 1465.320, 430.720],
  ["met4", 1519.720, 430.720],
  ["met4", 1574.120, 430.720],
  ["met4", 1628.520, 430.720],
  ["met4", 1682.920, 430.720],
  ["met4", 1737.320, 430.720],
  ["met4", 1791.720, 430.720],
  ["met4", 1846.120, 430.720],
  ["met4", 1900.520, 430.720],
  ["met4", 1954.920, 430.720],
  ["met4", 2009.320, 430.720],
  ["met4", 2063.720, 430.720],
  ["met4", 2118.120, 430.720],
  ["met4", 2172.520, 430.720],
  ["met4", 2226.920, 430.720],
  ["met4", 2281.320, 430.720],
  ["met4", 2335.720, 430.720],
  ["met4", 50.920, 530.720],
  ["met4", 105.320, 530.720],
  ["met4", 159.720, 530.720],
  ["met4", 214.120, 530.720],
  ["met4", 268.520, 530.720],
  ["met4", 322.920, 530.720],
  ["met4", 377.320, 530.720],
  ["met4", 431.720, 530.720],
  ["met4", 486.120, 530.720],
  ["met4", 540.520, 530.720],
  ["met4", 594.920, 530.720],
  ["met4", 649.320, 530.720],
  ["met4", 703.720, 530.720],
  ["met4", 758.120, 530.720],
  ["met4", 812.520, 530.720],
  ["met4", 866.920, 530.720],
  ["met4", 921.320, 530.720],
  ["met4", 975.720, 530.720],
  ["met4", 1030.120, 530.720],
  ["met4", 1084.520, 530.720],
  ["met4", 1138.920, 530.720],
  ["met4", 1193.320, 530.720],
  ["met4", 1247.720, 530.720],
  ["met4", 1302.120, 530.720],
  ["met5", 1833.280, 530.720],
  ["met4", 1846.120, 530.720],
  ["met4", 50.920, 630.720],
  ["met4", 105.320, 630.720],
  ["met4", 159.720, 630.720],
  ["met4", 214.120, 630.720],
  ["met4", 268.520, 630.720],
  ["met4", 322.920, 630.720],
  ["met4", 377.320, 630.720],
  ["met4", 431.720, 630.720],
  ["met4", 486.120, 630.720],
  ["met4", 540.520, 630.720],
  ["met4", 594.920, 630.720],
  ["met4", 649.320, 630.720],
  ["met4", 703.720, 630.720],
  ["met4", 758.120, 630.720],
  ["met4", 812.520, 630.720],
  ["met4", 866.920, 630.720],
  ["met4", 921.320, 630.720],
  ["met4", 975.720, 630.720],
  ["met4", 1030.120, 630.720],
  ["met4", 1084.520, 630.720],
  ["met4", 1138.920, 630.720],
  ["met4", 1193.320, 630.720],
  ["met4", 1247.720, 630.720],
  ["met4", 1302.120, 630.720],
  ["met5", 1833.280, 630.720],
  ["met4", 1846.120, 630.720],
  ["met4", 50.920, 730.720],
  ["met4", 105.320, 730.720],
  ["met4", 159.720, 730.720],
  ["met4", 214.120, 730.720],
  ["met4", 268.520, 730.720],
  ["met4", 322.920, 730.720],
  ["met4", 377.320, 730.720],
  ["met4", 431.720, 730.720],
  ["met4", 486.120, 730.720],
  ["met4", 540.520, 730.720],
  ["met4", 594.920, 730.720],
  ["met4", 649.320, 730.720],
  ["met4", 703.720, 730.720],
  ["met4", 758.120, 730.720],
  ["met4", 812.520, 730.720],
  ["met4", 866.920, 730.720],
  ["met4", 921.320, 730.720],
  ["met4", 975.720, 730.720],
  ["met4", 1030.120, 730.720],
  ["met4", 1084.520, 730.720],
  ["met4", 1138.920, 730.720],
  ["met4", 1193.320, 730.720],
  ["met4", 1247.720, 730.720],
  ["met4", 1302.120, 730.720],
  ["met5", 1833.280, 730.720],
  ["met4", 1846.120, 730.720],
  ["met4", 50.920, 830.720],
  ["met4", 105.320, 830.720],
  ["met4", 159.720, 830.720],
  ["met4", 214.120, 830.720],
  ["met4", 268.520, 830.720],
  ["met4", 322.920, 830.720],
  ["met4", 377.320, 830.720],
  ["met4", 431.720, 830.720],
  ["met4", 486.120, 830.720],
  ["met4", 540.520, 830.720],
  ["met4", 594.920, 830.720],
  ["met4", 649.320, 830.720],
  ["met4", 703.720, 830.720],
  ["met4", 758.120, 830.720],
  ["met4", 812.520, 830.720],
  ["met4", 866.920, 830.720],
  ["met4", 921.320, 830.720],
  ["met4", 975.720, 830.720],
  ["met4", 1030.120, 830.720],
  ["met4", 1084.520, 830.720],
  ["met4", 1138.920, 830.720],
  ["met4", 1193.320, 830.720],
  ["met4", 1247.720, 830.720],
  ["met4", 1302.120, 830.720],
  ["met5", 1833.280, 830.720],
  ["met4", 1846.120, 830.720],
  ["met4", 50.920, 930.720],
  ["met4", 105.320, 930.720],
  ["met4", 159.720, 930.720],
  ["met4", 214.120, 930.720],
  ["met4", 268.520, 930.720],
  ["met4", 322.920, 930.720],
  ["met4", 377.320, 930.720],
  ["met4", 431.720, 930.720],
  ["met4", 486.120, 930.720],
  ["met4", 540.520, 930.720],
  ["met4", 594.920, 930.720],
  ["met4", 649.320, 930.720],
  ["met4", 703.720, 930.720],
  ["met4", 758.120, 930.720],
  ["met4", 812.520, 930.720],
  ["met4", 866.920, 930.720],
  ["met4", 921.320, 930.720],
  ["met4", 975.720, 930.720],
  ["met4", 1030.120, 930.720],
  ["met4", 1084.520, 930.720],
  ["met4", 1138.920, 930.720],
  ["met4", 1193.320, 930.720],
  ["met4", 1247.720, 930.720],
  ["met4", 1302.120, 930.720],
  ["met4", 1356.520, 930.720],
  ["met4", 1410.920, 930.720],
  ["met4", 1465.320, 930.720],
  ["met4", 1519.720, 930.720],
  ["met4", 1574.120, 930.720],
  ["met4", 1628.520, 930.720],
  ["met4", 1682.920, 930.720],
  ["met4", 1737.320, 930.720],
  ["met4", 1791.720, 930.720],
  ["met4", 1846.120, 930.720],
  ["met4", 1900.520, 930.720],
  ["met4", 1954.920, 930.720],
  ["met4", 2009.320, 930.720],
  ["met4", 2063.720, 930.720],
  ["met4", 2118.120, 930.720],
  ["met4", 2172.520, 930.720],
  ["met4", 2226.920, 930.720],
  ["met4", 2281.320, 930.720],
  ["met4", 2335.720, 930.720],
  ["met4", 50.920, 1030.720],
  ["met4", 105.320, 1030.720],
  ["met4", 159.720, 1030.720],
  ["met4", 214.120, 1030.720],
  ["met4", 268.520, 1030.720],
  ["met4", 322.920, 1030.720],
  ["met4", 377.320, 1030.720],
  ["met4", 431.720, 1030.720],
  ["met4", 486.120, 1030.720],
  ["met4", 540.520, 1030.720],
  ["met4", 594.920, 1030.720],
  ["met4", 649.320, 1030.720],
  ["met4", 703.720, 1030.720],
  ["met4", 758.120, 1030.720],
  ["met4", 812.520, 1030.720],
  ["met4", 866.920, 1030.720],
  ["met4", 921.320, 1030.720],
  ["met4", 975.720, 1030.720],
  ["met4", 1030.120, 1030.720],
  ["met4", 1084.520, 1030.720],
  ["met4", 50.920, 1130.720],
  ["met4", 105.320, 1130.720],
  ["met4", 159.720, 1130.720],
  ["met4", 214.120, 1130.720],
  ["met4", 268.520, 1130.720],
  ["met4", 322.920, 1130.720],
  ["met4", 377.320, 1130.720],
  ["met4", 431.720, 1130.720],
  ["met4", 486.120, 1130.720],
  ["met4", 540.520, 1130.720],
  ["met4", 594.920, 1130.720],
  ["met4", 649.320, 1130.720],
  ["met4", 703.720, 1130.720],
  ["met4", 758.120, 1130.720],
  ["met4", 812.520, 1130.720],
  ["met4", 866.920, 1130.720],
  ["met4", 921.320, 1130.720],
  ["met4", 975.720, 1130.720],
  ["met4", 1030.120, 1130.720],
  ["met4", 1084.520, 1130.720],
  ["met4", 50.920, 1230.720],
  ["met4", 105.320, 1230.720],
  ["met4", 159.720, 1230.720],
  ["met4", 214.120, 1230.720],
  ["met4", 268.520, 1230.720],
  ["met4", 322.920, 1230.720],
  ["met4", 377.320, 1230.720],
  ["met4", 431.720, 1230.720],
  ["met4", 486.120, 1230.720],
  ["met4", 540.520, 1230.720],
  ["met4", 594.920, 1230.720],
  ["met4", 649.320, 1230.720],
  ["met4", 703.720, 1230.720],
  ["met4", 758.120, 1230.720],
  ["met4", 812.520, 1230.720],
  ["met4", 866.920, 1230.720],
  ["met4", 921.320, 1230.720],
  ["met4", 975.720, 1230.720],
  ["met4", 1030.120, 1230.720],
  ["met4", 1084.520, 1230.720],
  ["met4", 50.920, 1330.720],
  ["met4", 105.320, 1330.720],
  ["met4", 159.720, 1330.720],
  ["met4", 214.120, 1330.720],
  ["met4", 268.520, 1330.720],
  ["met4", 322.920, 1330.720],
  ["met4", 377.320, 1330.720],
  ["met4", 431.720, 1330.720],
  ["met4", 486.120, 1330.720],
  ["met4", 540.520, 1330.720],
  ["met4", 594.920, 1330.720],
  ["met4", 649.320, 1330.720],
  ["met4", 703.720, 1330.720],
  ["met4", 758.120, 1330.720],
  ["met4", 812.520, 1330.720],
  ["met4", 866.920, 1330.720],
  ["met4", 921.320, 1330.720],
  ["met4", 975.720, 1330.720],
  ["met4", 1030.120, 1330.720],
  ["met4", 1084.520, 1330.720],
  ["met4", 540.520, 1430.720],
  ["met5", 550.100, 1430.720],
  ["met4", 1084.520, 1430.720],
  ["met4", 540.520, 1530.720],
  ["met5", 550.100, 1530.720],
  ["met4", 1084.520, 1530.720],
  ["met4", 540.520, 1630.720],
  ["met5", 550.100, 1630.720],
  ["met4", 1084.520, 1630.720],
  ["met4", 540.520, 1730.720],
  ["met5", 550.100, 1730.720],
  ["met4", 1084.520, 1730.720],
  ["met4", 50.920, 1830.720],
  ["met4", 105.320, 1830.720],
  ["met4", 159.720, 1830.720],
  ["met4", 214.120, 1830.720],
  ["met4", 268.520, 1830.720],
  ["met4", 322.920, 1830.720],
  ["met4", 377.320, 1830.720],
  ["met4", 431.720, 1830.720],
  ["met4", 486.120, 1830.720],
  ["met4", 540.520, 1830.720],
  ["met4", 594.920, 1830.720],
  ["met4", 649.320, 1830.720],
  ["met4", 703.720, 1830.720],
  ["met4", 758.120, 1830.720],
  ["met4", 812.520, 1830.720],
  ["met4", 866.920, 1830.720],
  ["met4", 921.320, 1830.720],
  ["met4", 975.720, 1830.720],
  ["met4", 1030.120, 1830.720],
  ["met4", 1084.520, 1830.720],
  ["met4", 540.520, 1930.720],
  ["met5", 550.100, 1930.720],
  ["met4", 1084.520, 1930.720],
  ["met4", 540.520, 2030.720],
  ["met5", 550.100, 2030.720],
  ["met4", 1084.520, 2030.720],
  ["met4", 540.520, 2130.720],
  ["met5", 550.100, 2130.720],
  ["met4", 1084.520, 2130.720],
  ["met4", 540.520, 2230.720],
  ["met5", 550.100, 2230.720],
  ["met4", 1084.520, 2230.720],
]
sources.VSS = [
  ["met5", 280.690, 80.720],
  ["met4", 513.320, 80.720],
  ["met4", 567.720, 80.720],
  ["met4", 622.120, 80.720],
  ["met4", 676.520, 80.720],
  ["met4", 730.920, 80.720],
  ["met4", 785.320, 80.720],
  ["met4", 839.720, 80.720],
  ["met4", 894.120, 80.720],
  ["met4", 948.520, 80.720],
  ["met4", 1002.920, 80.720],
  ["met4", 1057.320, 80.720],
  ["met4", 1111.720, 80.720],
  ["met4", 1166.120, 80.720],
  ["met4", 1220.520, 80.720],
  ["met4", 1274.920, 80.720],
  ["met4", 1329.320, 80.720],
  ["met5", 1834.980, 80.720],
  ["met4", 1873.320, 80.720],
  ["met5", 280.690, 180.720],
  ["met4", 513.320, 180.720],
  ["met4", 567.720, 180.720],
  ["met4", 622.120, 180.720],
  ["met4", 676.520, 180.720],
  ["met4", 730.920, 180.720],
  ["met4", 785.320, 180.720],
  ["met4", 839.720, 180.720],
  ["met4", 894.120, 180.720],
  ["met4", 948.520, 180.720],
  ["met4", 1002.920, 180.720],
  ["met4", 1057.320, 180.720],
  ["met4", 1111.720, 180.720],
  ["met4", 1166.120, 180.720],
  ["met4", 1220.520, 180.720],
  ["met4", 1274.920, 180.720],
  ["met4", 1329.320, 180.720],
  ["met5", 1834.980, 180.720],
  ["met4", 1873.320, 180.720],
  ["met5", 280.690, 280.720],
  ["met4", 513.320, 280.720],
  ["met4", 567.720, 280.720],
  ["met4", 622.120, 280.720],
  ["met4", 676.520, 280.720],
  ["met4", 730.920, 280.720],
  ["met4", 785.320, 280.720],
  ["met4", 839.720, 280.720],
  ["met4", 894.120, 280.720],
  ["met4", 948.520, 280.720],
  ["met4", 1002.920, 280.720],
  ["met4", 1057.320, 280.720],
  ["met4", 1111.720, 280.720],
  ["met4", 1166.120, 280.720],
  ["met4", 1220.520, 280.720],
  ["met4", 1274.920, 280.720],
  ["met4", 1329.320, 280.720],
  ["met5", 1834.980, 280.720],
  ["met4", 1873.320, 280.720],
  ["met5", 280.690, 380.720],
  ["met4", 513.320, 380.720],
  ["met4", 567.720, 380.720],
  ["met4", 622.120, 380.720],
  ["met4", 676.520, 380.720],
  ["met4", 730.920, 380.720],
  ["met4", 785.320, 380.720],
  ["met4", 839.720, 380.720],
  ["met4", 894.120, 380.720],
  ["met4", 948.520, 380.720],
  ["met4", 1002.920, 380.720],
  ["met4", 1057.320, 380.720],
  ["met4", 1111.720, 380.720],
  ["met4", 1166.120, 380.720],
  ["met4", 1220.520, 380.720],
  ["met4", 1274.920, 380.720],
  ["met4", 1329.320, 380.720],
  ["met5", 1834.980, 380.720],
  ["met4", 1873.320, 380.720],
  ["met4", 23.720, 480.720],
  ["met4", 78.120, 480.720],
  ["met4", 132.520, 480.720],
  ["met4", 186.920, 480.720],
  ["met4", 241.320, 480.720],
  ["met4", 295.720, 480.720],
  ["met4", 350.120, 480.720],
  ["met4", 404.520, 480.720],
  ["met4", 458.920, 480.720],
  ["met4", 513.320, 480.720],
  ["met4", 567.720, 480.720],
  ["met4", 622.120, 480.720],
  ["met4", 676.520, 480.720],
  ["met4", 730.920, 480.720],
  ["met4", 785.320, 480.720],
  ["met4", 839.720, 480.720],
  ["met4", 894.120, 480.720],
  ["met4", 948.520, 480.720],
  ["met4", 1002.920, 480.720],
  ["met4", 1057.320, 480.720],
  ["met4", 1111.720, 480.720],
  ["met4", 1166.120, 480.720],
  ["met4", 1220.520, 480.720],
  ["met4", 1274.920, 480.720],
  ["met4", 1329.320, 480.720],
  ["met5", 1834.980, 480.720],
  ["met4", 1873.320, 480.720],
  ["met4", 23.720, 580.720],
  ["met4", 78.120, 580.720],
  ["met4", 132.520, 580.720],
  ["met4", 186.920, 580.720],
  ["met4", 241.320, 580.720],
  ["met4", 295.720, 580.720],
  ["met4", 350.120, 580.720],
  ["met4", 404.520, 580.720],
  ["met4", 458.920, 580.720],
  ["met4", 513.320, 580.720],
  ["met4", 567.720, 580.720],
  ["met4", 622.120, 580.720],
  ["met4", 676.520, 580.720],
  ["met4", 730.920, 580.720],
  ["met4", 785.320, 580.720],
  ["met4", 839.720, 580.720],
  ["met4", 894.120, 580.720],
  ["met4", 948.520, 580.720],
  ["met4", 1002.920, 580.720],
  ["met4", 1057.320, 580.720],
  ["met4", 1111.720, 580.720],
  ["met4", 1166.120, 580.720],
  ["met4", 1220.520, 580.720],
  ["met4", 1274.920, 580.720],
  ["met4", 1329.320, 580.720],
  ["met5", 1834.980, 580.720],
  ["met4", 1873.320, 580.720],
  ["met4", 23.720, 680.720],
  ["met4", 78.120, 680.720],
  ["met4", 132.520, 680.720],
  ["met4", 186.920, 680.720],
  ["met4", 241.320, 680.720],
  ["met4", 295.720, 680.720],
  ["met4", 350.120, 680.720],
  ["met4", 404.520, 680.720],
  ["met4", 458.920, 680.720],
  ["met4", 513.320, 680.720],
  ["met4", 567.720, 680.720],
  ["met4", 622.120, 680.720],
  ["met4", 676.520, 680.720],
  ["met4", 730.920, 680.720],
  ["met4", 785.320, 680.720],
  ["met4", 839.720, 680.720],
  ["met4", 894.120, 680.720],
  ["met4", 948.520, 680.720],
  ["met4", 1002.920, 680.720],
  ["met4", 1057.320, 680.720],
  ["met4", 1111.720, 680.720],
  ["met4", 1166.120, 680.720],
  ["met4", 1220.520, 680.720],
  ["met4", 1274.920, 680.720],
  ["met4", 1329.320, 680.720],
  ["met5", 1834.980, 680.720],
  ["met4", 1873.320, 680.720],
  ["met4", 23.720, 780.720],
  ["met4", 78.120, 780.720],
  ["met4", 132.520, 780.720],
  ["met4", 186.920, 780.720],
  ["met4", 241.320, 780.720],
  ["met4", 295.720, 780.720],
  ["met4", 350.120, 780.720],
  ["met4", 404.520, 780.720],
  ["met4", 458.920, 780.720],
  ["met4", 513.320, 780.720],
  ["met4", 567.720, 780.720],
  ["met4", 622.120, 780.720],
  ["met4", 676.520, 780.720],
  ["met4", 730.920, 780.720],
  ["met4", 785.320, 780.720],
  ["met4", 839.720, 780.720],
  ["met4", 894.120, 780.720],
  ["met4", 948.520, 780.720],
  ["met4", 1002.920, 780.720],
  ["met4", 1057.320, 780.720],
  ["met4", 1111.720, 780.720],
  ["met4", 1166.120, 780.720],
  ["met4", 1220.520, 780.720],
  ["met4", 1274.920, 780.720],
  ["met4", 1329.320, 780.720],
  ["met5", 1834.980, 780.720],
  ["met4", 1873.320, 780.720],
  ["met4", 23.720, 880.720],
  ["met4", 78.120, 880.720],
  ["met4", 132.520, 880.720],
  ["met4", 186.920, 880.720],
  ["met4", 241.320, 880.720],
  ["met4", 295.720, 880.720],
  ["met4", 350.120, 880.720],
  ["met4", 404.520, 880.720],
  ["met4", 458.920, 880.720],
  ["met4", 513.320, 880.720],
  ["met4", 567.720, 880.720],
  ["met4", 622.120, 880.720],
  ["met4", 676.520, 880.720],
  ["met4", 730.920, 880.720],
  ["met4", 785.320, 880.720],
  ["met4", 839.720, 880.720],
  ["met4", 894.120, 880.720],
  ["met4", 948.520, 880.720],
  ["met4", 1002.920, 880.720],
  ["met4", 1057.320, 880.720],
  ["met4", 1111.720, 880.720],
  ["met4", 1166.120, 880.720],
  ["met4", 1220.520, 880.720],
  ["met4", 1274.920, 880.720],
  ["met4", 1329.320, 880.720],
  ["met4", 1383.720, 880.720],
  ["met4", 1438.120, 880.720],
  ["met4", 1492.520, 880.720],
  ["met4", 1546.920, 880.720],
  ["met4", 1601.320, 880.720],
  ["met4", 1655.720, 880.720],
  ["met4", 1710.120, 880.720],
  ["met4", 1764.520, 880.720],
  ["met4", 1818.920, 880.720],
  ["met4", 1873.320, 880.720],
  ["met4", 1927.720, 880.720],
  ["met4", 1982.120, 880.720],
  ["met4", 2036.520, 880.720],
  ["met4", 2090.920, 880.720],
  ["met4", 2145.320, 880.720],
  ["met4", 2199.720, 880.720],
  ["met4", 2254.120, 880.720],
  ["met4", 2308.520, 880.720],
  ["met4", 2362.920, 880.720],
  ["met4", 23.720, 980.720],
  ["met4", 78.120, 980.720],
  ["met4", 132.520, 980.720],
  ["met4", 186.920, 980.720],
  ["met4", 241.320, 980.720],
  ["met4", 295.720, 980.720],
  ["met4", 350.120, 980.720],
  ["met4", 404.520, 980.720],
  ["met4", 458.920, 980.720],
  ["met4", 513.320, 980.720],
  ["met4", 567.720, 980.720],
  ["met4", 622.120, 980.720],
  ["met4", 676.520, 980.720],
  ["met4", 730.920, 980.720],
  ["met4", 785.320, 980.720],
  ["met4", 839.720, 980.720],
  ["met4", 894.120, 980.720],
  ["met4", 948.520, 980.720],
  ["met4", 1002.920, 980.720],
  ["met4", 1057.320, 980.720],
  ["met4", 1111.720, 980.720],
  ["met4", 1166.120, 980.720],
  ["met4", 1220.520, 980.720],
  ["met4", 1274.920, 980.720],
  ["met4", 1329.320, 980.720],
  ["met4", 1383.720, 980.720],
  ["met4", 1438.120, 980.720],
  ["met4", 1492.520, 980.720],
  ["met4", 1546.920, 980.720],
  ["met4", 1601.320, 980.720],
  ["met4", 1655.720, 980.720],
  ["met4", 1710.120, 980.720],
  ["met4", 1764.520, 980.720],
  ["met4", 1818.920, 980.720],
  ["met4", 1873.320, 980.720],
  ["met4", 1927.720, 980.720],
  ["met4", 1982.120, 980.720],
  ["met4", 2036.520, 980.720],
  ["met4", 2090.920, 980.720],
  ["met4", 2145.320, 980.720],
  ["met4", 2199.720, 980.720],
  ["met4", 2254.120, 980.720],
  ["met4", 2308.520, 980.720],
  ["met4", 2362.920, 980.720],
  ["met4", 23.720, 1080.720],
  ["met4", 78.120, 1080.720],
  ["met4", 132.520, 1080.720],
  ["met4", 186.920, 1080.720],
  ["met4", 241.320, 1080.720],
  ["met4", 295.720, 1080.720],
  ["met4", 350.120, 1080.720],
  ["met4", 404.520, 1080.720],
  ["met4", 458.920, 1080.720],
  ["met4", 513.320, 1080.720],
  ["met4", 567.720, 1080.720],
  ["met4", 622.120, 1080.720],
  ["met4", 676.520, 1080.720],
  ["met4", 730.920, 1080.720],
  ["met4", 785.320, 1080.720],
  ["met4", 839.720, 1080.720],
  ["met4", 894.120, 1080.720],
  ["met4", 948.520, 1080.720],
  ["met4", 1002.920, 1080.720],
  ["met4", 1057.320, 1080.720],
  ["met4", 23.720, 1180.720],
  ["met4", 78.120, 1180.720],
  ["met4", 132.520, 1180.720],
  ["met4", 186.920, 1180.720],
  ["met4", 241.320, 1180.720],
  ["met4", 295.720, 1180.720],
  ["met4", 350.120, 1180.720],
  ["met4", 404.520, 1180.720],
  ["met4", 458.920, 1180.720],
  ["met4", 513.320, 1180.720],
  ["met4", 567.720, 1180.720],
  ["met4", 622.120, 1180.720],
  ["met4", 676.520, 1180.720],
  ["met4", 730.920, 1180.720],
  ["met4", 785.320, 1180.720],
  ["met4", 839.720, 1180.720],
  ["met4", 894.120, 1180.720],
  ["met4", 948.520, 1180.720],
  ["met4", 1002.920, 1180.720],
  ["met4", 1057.320, 1180.720],
  ["met4", 23.720, 1280.720],
  ["met4", 78.120, 1280.720],
  ["met4", 132.520, 1280.720],
  ["met4", 186.920, 1280.720],
  ["met4", 241.320, 1280.720],
  ["met4", 295.720, 1280.720],
  ["met4", 350.120, 1280.720],
  ["met4", 404.520, 1280.720],
  ["met4", 458.920, 1280.720],
  ["met4", 513.320, 1280.720],
  ["met4", 567.720, 1280.720],
  ["met4", 622.120, 1280.720],
  ["met4", 676.520, 1280.720],
  ["met4", 730.920, 1280.720],
  ["met4", 785.320, 1280.720],
  ["met4", 839.720, 1280.720],
  ["met4", 894.120, 1280.720],
  ["met4", 948.520, 1280.720],
  ["met4", 1002.920, 1280.720],
  ["met4", 1057.320, 1280.720],
  ["met4", 23.720, 1380.720],
  ["met4", 78.120, 1380.720],
  ["met4", 132.520, 1380.720],
  ["met4", 186.920, 1380.720],
  ["met4", 241.320, 1380.720],
  ["met4", 295.720, 1380.720],
  ["met4", 350.120, 1380.720],
  ["met4", 404.520, 1380.720],
  ["met4", 458.920, 1380.720],
  ["met4", 513.320, 1380.720],
  ["met4", 567.720, 1380.720],
  ["met4", 622.120, 1380.720],
  ["met4", 676.520, 1380.720],
  ["met4", 730.920, 1380.720],
  ["met4", 785.320, 1380.720],
  ["met4", 839.720, 1380.720],
  ["met4", 894.120, 1380.720],
  ["met4", 948.520, 1380.720],
  ["met4", 1002.920, 1380.720],
  ["met4", 1057.320, 1380.720],
  ["met4", 513.320, 1480.720],
  ["met5", 534.800, 1480.720],
  ["met4", 1057.320, 1480.720],
  ["met4", 513.320, 1580.720],
  ["met5", 534.800, 1580.720],
  ["met4", 1057.320, 1580.720],
  ["met4", 513.320, 1680.720],
  ["met5", 534.800, 1680.720],
  ["met4", 1057.320, 1680.720],
  ["met4", 513.320, 1780.720],
  ["met5", 534.800, 1780.720],
  ["met4", 1057.320, 1780.720],
  ["met4", 513.320, 1880.720],
  ["met5", 534.800, 1880.720],
  ["met4", 1057.320, 1880.720],
  ["met4", 513.320, 1980.720],
  ["met5", 534.800, 1980.720],
  ["met4", 1057.320, 1980.720],
  ["met4", 513.320, 2080.720],
  ["met5", 534.800, 2080.720],
  ["met4", 1057.320, 2080.720],
  ["met4", 513.320, 2180.720],
  ["met5", 534.800, 2180.720],
  ["met4", 1057.320, 2180.720],
]
