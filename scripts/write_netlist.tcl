read_db $::env(DATABASE)

# ports that the equivalence check leaves out; their nets stay as wires
if {[info exists ::env(REMOVE_PORTS)]} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $::env(REMOVE_PORTS) [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $::env(NETLIST)
