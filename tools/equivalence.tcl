read_db $::env(IN_DB)
set block [ord::get_db_block]

# Taps have no function and no Liberty model.
write_verilog -remove_cells {TAPCELL*} $::env(PLACED_NETLIST)

# SCAN OUTPUTS
# The RTL ties them low and the chains now drive them, so the netlists for
# the proofs leave them out, as the reference does. The database is not
# saved.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(PROOF_NETLIST)

# REGISTER COPIES
# The loads of each copy (NAME_copyN) go back to its register in a single
# netlist, which is proved against the RTL.
set copies 0
foreach inst [$block getInsts] {
  if {![regexp {^(.+)_copy[0-9]+$} [$inst getName] -> source_name]} continue
  set source [$block findInst $source_name]
  if {$source eq "NULL"} { error "equivalence: [$inst getName] has no register $source_name" }
  set source_net [[$source findITerm QN] getNet]
  set copy_net [[$inst findITerm QN] getNet]
  foreach iterm [$copy_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $source_net
  }
  if {[llength [$copy_net getBTerms]]} { error "equivalence: [$inst getName] drives a port" }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $copy_net
  incr copies
}
puts "equivalence: $copies register copies folded"
write_verilog -remove_cells {TAPCELL*} $::env(SINGLE_NETLIST)
