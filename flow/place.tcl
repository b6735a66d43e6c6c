# ----------------------------------------------------------------------------
# place.tcl  global placement, repair and detailed placement
# ----------------------------------------------------------------------------

source flow/read_libs.tcl
read_db $::env(IN_ODB)
read_sdc constraints/monarch_imd_$::env(SETUP_MODE).sdc
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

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

set_placement_padding -global -left 1 -right 1
detailed_placement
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
