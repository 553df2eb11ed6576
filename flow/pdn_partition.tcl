source flow/open.tcl
open_stage 2_2_scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, and M5 straps that are the partition's supply pins.
# The straps cross the SRAMs too, which block only M1 to M4.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro; the M5 straps above take them by vias.
if {[llength $macro_masters] > 0} {
  define_pdn_grid -name sram -macro -cells $macro_masters -halo {1 1 1 1}
  add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen

# CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_3_pdn
