# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, vertical M5 straps, and horizontal M6 straps that run to the
# die edge and are the partition's supply pins. The top lands its M8/M9 mesh on them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 4.32 -offset 1.08 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across their full width. Finer M5 straps over
# each SRAM reach every bar and join the core's M6 straps.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [$master getName] ni $sram_cells} {
    lappend sram_cells [$master getName]
  }
}
# The grid's halo is half the rows' one, so that the last rails beside an SRAM still
# meet a core strap.
define_pdn_grid -name sram -macro -cells $sram_cells -voltage_domains CORE \
  -halo [list [expr {$::env(MACRO_ROWS_HALO_X) / 2}] [expr {$::env(MACRO_ROWS_HALO_Y) / 2}]]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.096 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
