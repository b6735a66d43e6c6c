# ----------------------------------------------------------------------------
# pdn.tcl  power grid from M1 rails to M9 pins
# ----------------------------------------------------------------------------

read_db $::env(IN_ODB)

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 3.2
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 43.2 -offset 8.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 43.2 -offset 8.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the deck's cut spacing, seen only at
# sign-off, so both connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# M6 stays sparse over the banks, where it carries the read and write buses
# across the wall. This grid's straps stay inside each bank, where no core M7
# strap is sure to cross them, so it carries its own M7 up to the core's M8.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.9
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.128 -pitch 8.4  -offset 3.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/pdn_$net.rpt
}

write_db $::env(OUT_ODB)
