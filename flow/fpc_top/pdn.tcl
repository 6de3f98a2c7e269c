# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and the M5 and M6 straps feed the top's own rows. The M6 pitch of
# 8 um puts one pair of straps in each row strip between a partition row and the die
# edge, 288 um apart. M7 joins M6 to the M8 and M9 mesh and crosses the partitions,
# where it lands on their M6 supply pins. M8 and M9 carry no signals, so they are
# 2 um wide every 10.8 um: four straps of each rail to a bump, and one over each
# register file within 5.4 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.0 -offset 0.474
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7, and between M8 and M9, are set apart by hand, because the
# default arrays break the kit's cut spacing there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their supply pins are the M6 straps across their full width, so M7 lands on them.
define_pdn_grid -name partition -macro -cells fpc_port -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# Their supply pins are M4 bars across their full width. A register file draws 10.6 mA
# and a 256x64 SRAM 6 mA, so each gets a grid of its own up to M7: M5 reaches every
# bar, M6 every 2.16 um collects the M5 straps, and M7 every 4.32 um lands on the M8
# mesh. With the core's 8 um M6 and 10.8 um M7 alone, the register files' current
# crowded into one or two M7 straps each and dropped 6% (r06).
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeregfile_128x64} -voltage_domains CORE \
  -halo [list [expr {$::env(MACRO_ROWS_HALO_X) / 2}] [expr {$::env(MACRO_ROWS_HALO_Y) / 2}]]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.096 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.128 -pitch 4.32 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8}
