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
# Top strap offsets
# ----------------------------------------------------------------------------

# An offset is the centre of a pair's first (VSS) strap from the core's lower
# left corner, with VDD 3.2 um further on. M9 repeats at the bank pitch with
# a pair centred on each wall column, so that every bank is fed from above
# and not along M8. M8 is centred on the core height in whole pairs, at a
# pitch that keeps the runs down the SRAM grid's M7 straps short.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]
set core_x0     [expr {[$core xMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend columns [[$inst getBBox] xMin]
  }
}
set columns      [lsort -integer -unique $columns]
set bank_width   [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]
set column_x0    [expr {[lindex $columns 0] / double($dbu)}]
set column_pitch [expr {([lindex $columns 1] - [lindex $columns 0]) / double($dbu)}]

set pair_step 3.2
set pair_span 4.8
set m8_pitch  21.6
set m8_pairs  [expr {int(($core_height - $pair_span) / $m8_pitch) + 1}]
set m8_offset [format %.3f [expr {($core_height - ($m8_pairs - 1) * $m8_pitch - $pair_span) / 2 + 0.8}]]
set m9_offset [format %.3f [expr {fmod($column_x0 + ($bank_width - $pair_step) / 2 - $core_x0, $column_pitch)}]]

# pdngen would put a lone VSS strap in a tail too short for a pair.
set m9_pairs [expr {int(($core_width - $m9_offset - $pair_step - 0.8) / $column_pitch) + 1}]
if {$m9_offset < 0.8 || $core_width - ($m9_offset + $m9_pairs * $column_pitch - 0.8) >= 1.6} {
  error "pdn: M9 pairs at offset $m9_offset do not fit the core width $core_width in whole"
}
puts "pdn: M8 pitch $m8_pitch offset $m8_offset, M9 pitch $column_pitch offset $m9_offset"

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4           -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4           -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6          -offset 3.2
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch $m8_pitch     -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch $column_pitch -offset $m9_offset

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
# across the wall. This grid's straps stay inside each bank, where
# no core M7 strap is sure to cross them, so it carries its own M7 up to the
# core's M8.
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
