# ----------------------------------------------------------------------
# netlist.tcl
# Verilog netlists of a stage database
# ----------------------------------------------------------------------

read_db $::env(INPUT)

# Taps and fill carry no logic and have no timing view
set physical_cells {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $physical_cells $::env(NETLIST)

# ======================================================================
# Copy without the scan outputs
# ======================================================================

# The RTL ties the scan outputs low and the chains drive them after
# placement, so the copy for the equivalence check drops these ports.
# Their nets stay as inner wires.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  foreach pattern $::env(REMOVE_PORTS) {
    if {[string match "$pattern\\\[*\\\]" [$port getName]] || [$port getName] eq $pattern} {
      odb::dbBTerm_destroy $port
      break
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(PROOF_NETLIST)
