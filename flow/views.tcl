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

# ----------------------------------------------------------------------------
# Abstract and netlist, or the constraints of one mode
# ----------------------------------------------------------------------------

# The abstract obstructs every occupied layer over the whole die. On M9 the
# block holds only its supply straps, which are the pins the SoC grid lands
# on, so the M9 obstruction is dropped to leave those straps open to it.
if {$view eq "abstract"} {
  set supply_layer M9
  set bloated $view_dir/monarch_imd_bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated

  set source [open $bloated]
  set abstract [open $view_dir/monarch_imd.lef w]
  set section ""
  set layer   ""
  foreach line [split [string trimright [read $source] "\n"] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      OBS   { set section OBS }
      LAYER { set layer [lindex $words 1] }
      END   { if {$section eq "OBS" && [llength $words] == 1} { set section "" } }
    }
    if {$section eq "OBS" && $layer eq $supply_layer && [lindex $words 0] in {LAYER RECT POLYGON}} {
      continue
    }
    puts $abstract $line
  }
  close $source
  close $abstract
  file delete $bloated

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

# write_timing_model counts an input's driving cell into every arc, so the
# model is timed from a copy of the func SDC without set_driving_cell. The
# copy is kept per corner beside the views; write_sdc then shows that no
# driver was left, sourced files included.
set model_sdc_dir $view_dir/model_sdc
file mkdir $model_sdc_dir
set source [open constraints/monarch_imd_func.sdc]
set model_sdc $model_sdc_dir/monarch_imd_func_$view.sdc
set copy [open $model_sdc w]
foreach line [split [string map [list "\\\n" " "] [read $source]] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $model_sdc

set written_sdc $model_sdc_dir/monarch_imd_func_${view}_read.sdc
write_sdc -no_timestamp $written_sdc
set written [open $written_sdc]
set drivers [regexp -all -line {^\s*set_driving_cell} [read $written]]
close $written
if {$drivers} {
  puts "Error: $drivers set_driving_cell commands remain in $written_sdc"
  exit 1
}

write_timing_model -library_name monarch_imd_$view -cell_name monarch_imd \
  $view_dir/monarch_imd_$view.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
