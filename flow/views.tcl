# ----------------------------------------------------------------------------
# views.tcl  hand-off views of the final database
# ----------------------------------------------------------------------------

# STA-1212 flags output pins of the kit's tie cells and is harmless.
suppress_message STA 1212

set view     $::env(VIEW)
set view_dir $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own. With several corners
# loaded, write_timing_model gives every view the slow clock-to-output.
set corner_tags {slow SS typical TT fast FF}
set tag [dict get $corner_tags [expr {[dict exists $corner_tags $view] ? $view : "slow"}]]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(IN_ODB)
set ::clock_tree_built 1

# The views are timed without the SDC's input drivers, since
# write_timing_model would count the driving cell into every arc.
proc read_view_sdc {mode} {
  global view_dir
  set source [open constraints/monarch_imd_$mode.sdc]
  set copy_name $view_dir/.monarch_imd_${mode}_nodrive.sdc
  set copy [open $copy_name w]
  foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
  read_sdc $copy_name
  file delete $copy_name
}

# ----------------------------------------------------------------------------
# Abstract and netlist, or the constraints of one mode
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/monarch_imd.lef
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $view_dir/monarch_imd.v
  exit
}

# A session holds the constraints of one mode only, since write_sdc writes
# the same mode whichever is current.
if {$view in {func shift}} {
  read_sdc constraints/monarch_imd_$view.sdc
  write_sdc -no_timestamp -digits 3 $view_dir/monarch_imd_$view.sdc
  exit
}

# ----------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the three SPEF files carry the
# same RC and differ only in name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/monarch_imd_$view.spef
read_spef $view_dir/monarch_imd_$view.spef

read_view_sdc func
write_timing_model -library_name monarch_imd_$view -cell_name monarch_imd \
  $view_dir/monarch_imd_$view.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
