read_db $::env(FPC_DB)
set block [ord::get_db_block]

# SCAN OUTPUTS
# The stitched chains end on these ports, which the RTL ties off, so they leave the copy.
foreach bterm [$block getBTerms] {
  if {[string match $::env(FPC_REMOVE_PORTS) [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# PHYSICAL CELLS
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match DECAP* $name] || [string match FILLER* $name]} {
      lappend physical_cells $name
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(FPC_NETLIST)
