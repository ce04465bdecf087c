# Placed netlist for the equivalence check

set ::from_database 1
source flow/tile/libraries.tcl
read_db $::env(RESULTS_DIR)/placed.odb

# Take the scan outputs off
# The RTL ties them low and the stitched chains drive them, so they leave both sides of the check.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Write the netlist without taps
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(EQCHECK_NETLIST)
