# ----------------------------------------------------------------------------
# route.tcl  global route with repair, then detailed route
# ----------------------------------------------------------------------------

source flow/corners.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

if {$::env(ROUTE_STEP) eq "detail"} {
  load_corners $::env(IN_ODB) func slow
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route \
    -output_drc $::env(REPORT_DIR)/route_drc.rpt \
    -droute_end_iter $::env(DROUTE_END_ITER) \
    -verbose 1

  check_antennas -report_file $::env(REPORT_DIR)/antenna_route.rpt
  write_db $::env(OUT_ODB)
  exit
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

load_corners $::env(IN_ODB) func {slow fast}
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Port registers onto nearer leaves
# ----------------------------------------------------------------------------

# A register at a port must be clocked within 30 ps of its clock's mean. The
# tree left two tile_valid registers 47.8 ps late at SS (8_cts.odb), so each
# port register more than PORT_MATCH_PS off moves to the ungated leaf within
# 40 um whose registers lie nearest the mean.
set ports_in  [get_ports {job_valid job_data* tile_valid tile_addr* tile_data* dec_ready s_axi_*} \
  -filter "direction == input"]
set ports_out [get_ports {job_ready tile_ready dec_valid dec_data* s_axi_*} -filter "direction == output"]
set port_registers {}
foreach port $ports_in {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach port $ports_out {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

proc clock_offsets {clock} {
  estimate_parasitics -placement
  set times [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict set times [[sta::sta_to_db_pin $pin] getInst] [expr {[dict get $corners ss] * 1e12}]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  return [dict map {inst time} $times {expr {$time - $mean}}]
}

# Clock port reached through buffers and inverters alone; empty behind a
# clock gate, so that a register never moves between gated and free leaves
proc free_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set block [ord::get_db_block]
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
foreach clock {clk cfg_clk} {
  set offsets [clock_offsets $clock]
  set leaves [dict create]
  dict for {inst offset} $offsets {
    dict lappend leaves [[$inst findITerm CLK] getNet] $offset
  }
  set moves 0
  dict for {inst offset} $offsets {
    if {abs($offset) <= $::env(PORT_MATCH_PS) || ![dict exists $port_registers [$inst getName]]} {
      continue
    }
    if {[free_root [[$inst findITerm CLK] getNet]] ne $clock} {
      puts [format "route: %-40s %+.1f ps, behind a clock gate, left" [$inst getName] $offset]
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_offset $offset
    dict for {net values} $leaves {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [free_root $net] ne $clock} {
        continue
      }
      lassign [[$driver getInst] getLocation] leaf_x leaf_y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} {
        continue
      }
      set leaf_offset [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if {abs($leaf_offset) < abs($best_offset)} {
        set best $net
        set best_offset $leaf_offset
      }
    }
    if {$best ne ""} {
      set pin [$inst findITerm CLK]
      $pin disconnect
      $pin connect $best
      incr moves
      puts [format "route: %-40s %+.1f ps, onto %s (%+.1f ps)" [$inst getName] $offset [$best getName] $best_offset]
    }
  }
  if {$moves} {
    set after [clock_offsets $clock]
    foreach inst [dict keys $after] {
      if {[dict exists $port_registers [$inst getName]] && abs([dict get $after $inst]) > $::env(PORT_MATCH_PS)} {
        puts [format "route: %s still %+.1f ps off the %s mean" [$inst getName] [dict get $after $inst] $clock]
      }
    }
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7. M8 and M9 are left to the SoC's supply grid.
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $signal_layers $::env(ROUTING_ADJUSTMENT)
set_routing_layers -signal $signal_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -verbose -congestion_report_file $::env(REPORT_DIR)/congestion.rpt

estimate_parasitics -global_routing
report_corners "route: global route"
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# The placement estimate misses the detours around the wall and the
# keep-out, so setup at SS and hold at SS and FF are repaired again in func
# mode, and the new cells are routed incrementally. Shift mode has its 5 ns
# period and its hold repair from the tree stage.
#
# Extraction after detailed routing read setup 16.2 ps and hold 4.6 ps worse
# than this stage's estimate, and slew up to 392 ps against the 320-ps limit
# (run 06), so the repair here keeps margins of ROUTE_SETUP_MARGIN_PS,
# ROUTE_HOLD_MARGIN_PS and ROUTE_SLEW_MARGIN percent.
global_route -start_incremental
with_port_buffers_free repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS) \
  -repair_tns $::env(SETUP_REPAIR_TNS) -max_iterations $::env(SETUP_ITERATIONS)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
with_port_buffers_free repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS) -max_buffer_percent 5

# Wire repair puts buffers along nets that cross the bank wall, which has no
# rows and is wider than the default reach of 500 sites (DPL-0036 on run 07).
detailed_placement -max_displacement {100 20}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair.rpt

estimate_parasitics -global_routing
report_design_area
report_corners "route: after repair"
report_tns -digits 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF carries no antenna rules and the kit has no
# diode cell, so the check runs for the record and a finding stops the run.
set antenna_nets [check_antennas -report_file $::env(REPORT_DIR)/antenna_groute.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break antenna rules after global route"
}

write_db $::env(OUT_ODB)
