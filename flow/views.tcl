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

# The abstract obstructs every occupied layer over the whole die, M1 to M7.
# The supply pins are the M7 straps, where the SoC's M8 straps drop their
# vias, so on M7 the obstruction leaves each strap open with the layer's
# widest spacing (0.072 um) around it. M8 and M9 hold nothing of the block.
if {$view eq "abstract"} {
  set supply_layer M7
  set bloated $view_dir/monarch_imd_bloated.lef
  write_abstract_lef -bloat_occupied_layers $bloated

  set block     [ord::get_db_block]
  set dbu       [$block getDbUnitsPerMicron]
  set die       [$block getDieArea]
  set clearance [expr {round(0.072 * $dbu)}]
  set open_rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $supply_layer} {
            continue
          }
          set hole [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                         [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
          set pieces {}
          foreach rect $open_rects {
            lassign $rect x0 y0 x1 y1
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
              lappend pieces $rect
              continue
            }
            set mx0 [expr {max($x0, $hx0)}]
            set mx1 [expr {min($x1, $hx1)}]
            if {$hx0 > $x0} { lappend pieces [list $x0 $y0 $hx0 $y1] }
            if {$hx1 < $x1} { lappend pieces [list $hx1 $y0 $x1 $y1] }
            if {$hy0 > $y0} { lappend pieces [list $mx0 $y0 $mx1 $hy0] }
            if {$hy1 < $y1} { lappend pieces [list $mx0 $hy1 $mx1 $y1] }
          }
          set open_rects $pieces
        }
      }
    }
  }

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
    if {$section eq "OBS" && $layer eq $supply_layer && [lindex $words 0] in {RECT POLYGON}} {
      continue
    }
    puts $abstract $line
    if {$section eq "OBS" && [lindex $words 0] eq "LAYER" && $layer eq $supply_layer} {
      foreach rect $open_rects {
        lassign $rect x0 y0 x1 y1
        puts $abstract [format "     RECT  %g %g %g %g ;" \
          [expr {double($x0 - [$die xMin]) / $dbu}] [expr {double($y0 - [$die yMin]) / $dbu}] \
          [expr {double($x1 - [$die xMin]) / $dbu}] [expr {double($y1 - [$die yMin]) / $dbu}]]
      }
    }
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
