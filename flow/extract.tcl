# the kit's extraction rules for each corner, and its via resistances, so that the flow reads wires as sign-off does
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
file mkdir $::env(SPEF_DIR)
foreach {corner rules} $extract_corners {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(SPEF_DIR)/$corner.spef
}
foreach {corner rules} $extract_corners {
  read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}
