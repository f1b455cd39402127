# supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid: met1 rails, met4 straps over the logic, met5 on the chip grid's tracks
# (1.6 um straps, VDD and VSS 50 um apart, 100 um pitch), which the next step keeps over the SRAMs only
define_pdn_grid -name block -voltage_domains CORE -pins {met4}
add_pdn_stripe -grid block -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid block -layer met4 -width 1.6 -pitch 54.4 -offset 13.6
add_pdn_stripe -grid block -layer met5 -width 1.6 -pitch 100.0 -offset 39.12
add_pdn_connect -grid block -layers {met1 met4}
add_pdn_connect -grid block -layers {met4 met5}

# SRAM rings, reached from met5 only
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
