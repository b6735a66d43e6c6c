# ----------------------------------------------------------------------------
# groute.tcl  global route of a placed database
# ----------------------------------------------------------------------------

source flow/read_libs.tcl
read_db $::env(IN_ODB)
read_sdc constraints/monarch_imd_$::env(SETUP_MODE).sdc
source $::env(SET_RC_TCL)

set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $signal_layers $::env(ROUTING_ADJUSTMENT)
set_routing_layers -signal $signal_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Congestion is allowed so that an overflowing floorplan still gives its
# figures for the comparison.
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORT_DIR)/groute_congestion.rpt

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(OUT_ODB)
