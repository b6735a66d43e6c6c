# ----------------------------------------------------------------------------
# place.tcl  global placement, repair and detailed placement
# ----------------------------------------------------------------------------

source flow/read_libs.tcl
read_db $::env(IN_ODB)
read_sdc constraints/monarch_imd_$::env(SETUP_MODE).sdc
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets a buffer at its pin. buffer_ports skips inputs
# under case analysis (scan_mode, scan_en), so each buffer is inserted by
# hand. The clocks feed their trees, unread inputs meet no logic, the supply
# pins are left alone, and the scan data ports are buffered when the chains
# are stitched.
set port_buffer $::env(PORT_BUFFER)
set block [ord::get_db_block]
set port_buffers {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk cfg_clk} || [string match scan_in* $name] || [string match scan_out* $name]} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [llength [$port_net getITerms]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer_name port_buffer_[llength $port_buffers]

  # insert_buffer appends a number to the names it is given
  if {[get_property $port direction] eq "input"} {
    set net [get_nets [$port_net getName]]
    if {[llength $net] != 1} {
      error "place: net [$port_net getName] of port $name found [llength $net] times"
    }
    insert_buffer -buffer_cell $port_buffer -net $net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${buffer_name}_ -net_name ${buffer_name}_net_
    set buffer [[lindex [$port_net getITerms] 0] getInst]
  } else {
    # insert_buffer takes no port as a load, so the driver side moves to a
    # new net and the port keeps its own.
    set inner [odb::dbNet_create $block ${buffer_name}_net]
    foreach iterm [$port_net getITerms] {
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $buffer_name]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  lappend port_buffers $buffer
}

# Timing repair must neither remove nor resize them. global_connect skips
# dont_touch cells, so their supply pins are tied first.
global_connect
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}
puts "place: [llength $port_buffers] port buffers of $port_buffer"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set gpl_options {}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend gpl_options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend gpl_options -routability_driven
}

global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$gpl_options

# The reference banks' read data are captured east of the wall, where the
# lanes read them. The placer put 131 capture registers in the tile strip
# (run 06), whose wires then crossed the banks twice, and it leaves a few
# cells over the wall, which has no rows and is wider than the legalizer's
# reach. Every capture register west of the wall's east halo is moved beside
# the centre of its bank's other capture registers, spread over a few sites
# and rows so that the legalizer finds room near it. Any other cell over the
# wall moves to the nearer side.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set wall_west ""
set wall_east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_ref_* [$inst getName]]} {
    set box [$inst getBBox]
    set wall_west [expr {$wall_west eq "" ? [$box xMin] : min($wall_west, [$box xMin])}]
    set wall_east [expr {$wall_east eq "" ? [$box xMax] : max($wall_east, [$box xMax])}]
  }
}
set wall_west [expr {$wall_west - $halo}]
set wall_east [expr {$wall_east + $halo}]

set west_captures {}
set wall_cells 0
set bank_sums [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[regexp {^(u_ref_[a-z]+\.g_bank\\?\[\d+\\?\])\.capture} $name -> bank]} {
    if {[$box xMin] < $wall_east} {
      lappend west_captures [list $inst $bank]
      continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $bank_sums $bank]} {
      dict set bank_sums $bank {0 0 0}
    }
    lassign [dict get $bank_sums $bank] sum_x sum_y count
    dict set bank_sums $bank [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  } elseif {[$box xMax] > $wall_west && [$box xMin] < $wall_east} {
    set y [lindex [$inst getLocation] 1]
    if {[$box xMin] + [$box xMax] < $wall_west + $wall_east} {
      $inst setLocation [expr {$wall_west - [$box getDX]}] $y
    } else {
      $inst setLocation $wall_east $y
    }
    incr wall_cells
  }
}

set step [ord::microns_to_dbu 0.54]
set index 0
foreach entry $west_captures {
  lassign $entry inst bank
  if {![dict exists $bank_sums $bank]} {
    error "place: no capture register of $bank east of the wall"
  }
  lassign [dict get $bank_sums $bank] sum_x sum_y count
  $inst setLocation [expr {$sum_x / $count + ($index % 8) * $step}] \
    [expr {$sum_y / $count + ($index / 8 % 8) * $step}]
  incr index
}
puts "place: [llength $west_captures] reference capture registers moved east of the wall,\
  $wall_cells other cells moved off the wall"
write_db $::env(GPL_ODB)

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
report_design_area

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

# Wire repair can put a buffer over the bank wall, which has no rows and is
# wider than the legalizer's default reach of 500 sites (DPL-0036 in run
# 15, on a net from the tile strip).
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {100 20}
optimize_mirroring
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(OUT_ODB)
