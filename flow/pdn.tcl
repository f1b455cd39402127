# supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the chip grid's met5 tracks are fixed to the notch's inner corner (flow/outline.tcl); the grid's met5 offset
# from the core's bottom edge puts the first VSS strap on the first VSS track above it, and VDD 50 um higher
source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [outline::notch_corner $block]
if {$corner eq ""} {
  utl::error FLW 905 "the die has no notch corner"
}
set corner_y [lindex $corner 1]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set met5_offset [format %.2f [expr {[outline::met5_track VSS $corner_y $core_y] - $core_y}]]
utl::info FLW 906 "met5 offset $met5_offset um from the core's bottom edge, from the notch corner at y = $corner_y um"

# block grid: met1 rails, met4 straps over the logic, met5 on the chip grid's tracks
# (1.6 um straps, VDD and VSS 50 um apart, 100 um pitch), which the next step keeps over the SRAMs only
define_pdn_grid -name block -voltage_domains CORE -pins {met4}
add_pdn_stripe -grid block -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid block -layer met4 -width 1.6 -pitch 54.4 -offset 13.6
add_pdn_stripe -grid block -layer met5 -width 1.6 -pitch $outline::met5_pitch -offset $met5_offset
add_pdn_connect -grid block -layers {met1 met4}
add_pdn_connect -grid block -layers {met4 met5}

# SRAM rings, reached from met5 only
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
