# ----------------------------------------------------------------------------
# pdn.tcl  power grid from M1 rails to M7 pins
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
# Strap offsets
# ----------------------------------------------------------------------------

# An offset is the centre of a pair's first (VSS) strap from the core's lower
# left corner. M7 repeats at the bank pitch with a pair centred on each wall
# column, so that every bank is fed from the pins straight above it.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]
set core_x0     [expr {[$core xMin] / double($dbu)}]
set core_y0     [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]

set banks   {}
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
    lappend columns [[$inst getBBox] xMin]
  }
}
set columns      [lsort -integer -unique $columns]
set bank_width   [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]
set column_x0    [expr {[lindex $columns 0] / double($dbu)}]
set column_pitch [expr {([lindex $columns 1] - [lindex $columns 0]) / double($dbu)}]

set m7_width  0.544
set m7_step   0.672
set m7_offset [format %.3f [expr {fmod($column_x0 + ($bank_width - $m7_step) / 2 - $core_x0, $column_pitch)}]]

# pdngen would put a lone VSS strap in a tail too short for a pair.
set m7_pairs [expr {int(($core_width - $m7_offset - $m7_step - $m7_width / 2) / $column_pitch) + 1}]
if {$m7_offset < $m7_width || $core_width - ($m7_offset + ($m7_pairs - 1) * $column_pitch + $m7_step + $m7_width / 2) >= $column_pitch} {
  error "pdn: M7 pairs at offset $m7_offset do not fit the core width $core_width in whole"
}

set m6_pitch  5.4
set m6_offset 0.513
puts "pdn: M7 pitch $column_pitch offset $m7_offset, M6 pitch $m6_pitch offset $m6_offset"

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The grid ends on M7, whose straps are the supply pins that the SoC's M8
# straps land on. M8 and M9 are left to the SoC.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4           -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch     -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_step - $m7_width}] -pitch $column_pitch -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 array breaks the deck's cut spacing, seen only at sign-off.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# M6 stays sparse over the banks, where it carries the read and write buses
# across the wall. Each bank's M6 straps lie on every fourth core M6 row, so
# that the rows drawn across the core below can join them.
set index 0
foreach inst $banks {
  set grid   sram_[incr index]
  set match  "^[regsub -all {[][\\.]} [$inst getName] {\\&}]\$"
  set bank_y [expr {[[$inst getBBox] yMin] / double($dbu)}]
  set offset [format %.3f [expr {fmod($core_y0 + $m6_offset - $bank_y + 100 * $m6_pitch, $m6_pitch) + $m6_pitch}]]

  define_pdn_grid -name $grid -macro -instances [list $match] -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

  add_pdn_stripe -grid $grid -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.9
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {4 * $m6_pitch}] -offset $offset

  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# ----------------------------------------------------------------------------
# M6 rows across the wall
# ----------------------------------------------------------------------------

# pdngen ends a strap at its last via, so the bank straps stop inside each
# bank and the core straps at the halo's edge. Each M6 row that holds bank
# straps is therefore drawn once across the whole core, over the gaps and
# halos, which joins the wall columns, the source bank, the strip west of
# the wall and the logic east of it into one grid.
set m6_layer [[ord::get_db_tech] findLayer M6]
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set rows  [dict create]
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m6_layer} {
      continue
    }
    dict lappend rows "[$box yMin] [$box yMax]" [$box xMin] [$box xMax]
  }

  set bridges 0
  dict for {row pieces} $rows {
    set in_bank 0
    foreach inst $banks {
      set bank [$inst getBBox]
      foreach {x0 x1} $pieces {
        if {[lindex $row 0] >= [$bank yMin] && [lindex $row 1] <= [$bank yMax] &&
            $x0 >= [$bank xMin] && $x1 <= [$bank xMax]} {
          set in_bank 1
        }
      }
    }
    if {!$in_bank} {
      continue
    }
    set xs [lsort -integer $pieces]
    odb::dbSBox_create $swire $m6_layer [lindex $xs 0] [lindex $row 0] [lindex $xs end] [lindex $row 1] STRIPE
    incr bridges
  }
  puts "pdn: $bridges M6 rows of $net drawn across the core"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/pdn_$net.rpt
}

write_db $::env(OUT_ODB)
