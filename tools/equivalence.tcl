read_db $::env(IN_DB)

# Taps have no function and no Liberty model.
write_verilog -remove_cells {TAPCELL*} $::env(PLACED_NETLIST)

# SCAN OUTPUTS
# The RTL ties them low and the chains now drive them, so the copy for the
# proof leaves them out, as the reference does. The database is not saved.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(PROOF_NETLIST)
