# ----------------------------------------------------------------------------
# route.tcl  global route, antennas and detailed route
# ----------------------------------------------------------------------------

source flow/read_libs.tcl
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc constraints/monarch_imd_func.sdc
source $::env(SET_RC_TCL)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7. M8 and M9 carry only the supply grid of the top.
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $signal_layers $::env(ROUTING_ADJUSTMENT)
set_routing_layers -signal $signal_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -verbose -congestion_report_file $::env(REPORT_DIR)/congestion.rpt

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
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

write_db $::env(GROUTE_ODB)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
detailed_route \
  -output_drc $::env(REPORT_DIR)/route_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -verbose 1

check_antennas -report_file $::env(REPORT_DIR)/antenna_route.rpt

write_db $::env(OUT_ODB)
