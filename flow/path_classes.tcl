# ----------------------------------------------------------------------------
# path_classes.tcl  worst setup paths at SS, one line each
# ----------------------------------------------------------------------------

# Writes PATHS_CSV with the worst path to each failing endpoint, for
# flow/path_classes.py to group by unit and cause. With SPEF set, the wires
# are the extraction's; otherwise the placement estimate.

# Before the trees the clocks stay ideal (CLOCK_TREE_BUILT=0), as at
# placement in the flow.
source flow/read_libs.tcl
read_db $::env(IN_ODB)
if {$::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
# A SPEF goes in ahead of the SDC, so that the port budgets that the SDC
# places at the clock mean see the extracted clock wires.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
read_sdc constraints/monarch_imd_$mode.sdc
source $::env(SET_RC_TCL)
# A globally routed database is routed again here, with the flow's layers,
# so that its wires are the global route's and not the placement estimate.
if {[info exists ::env(SPEF)]} {
  # read above
} elseif {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
  set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $signal_layers $::env(ROUTING_ADJUSTMENT)
  set_routing_layers -signal $signal_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slack_max [expr {[info exists ::env(SLACK_MAX_PS)] ? $::env(SLACK_MAX_PS) : 0}]
set count_max [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20000}]

# Centre of a pin's cell or port, in um
proc pin_xy {pin} {
  global block dbu
  if {[get_property $pin is_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set ends [find_timing_paths -path_delay max -slack_max $slack_max \
  -group_path_count $count_max -endpoint_path_count 1]

set out [open $::env(PATHS_CSV) w]
puts $out "slack_ps,start,end,start_master,end_master,launch_ps,capture_ps,cells,rvt,lvt,slvt,wire_um,longest_um,longest_from,path_cells"
foreach path_end $ends {
  # The clock network ahead of the launching register is left out.
  set pins [lreverse [[$path_end path] pins]]
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
      set pins [lrange $pins $index end]
      break
    }
  }
  set cells {}
  set flavors [dict create R 0 L 0 SL 0]
  set wire 0.0
  set longest 0.0
  set longest_from ""
  set previous ""
  foreach pin $pins {
    set xy [pin_xy $pin]
    if {$previous ne ""} {
      set step [expr {abs([lindex $xy 0] - [lindex $previous 0]) + abs([lindex $xy 1] - [lindex $previous 1])}]
      set wire [expr {$wire + $step}]
      if {$step > $longest} {
        set longest $step
        set longest_from $previous_name
      }
    }
    set previous $xy
    set previous_name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[lindex $cells end] ne $name} {
      lappend cells $name
      set master [get_property $cell ref_name]
      if {[regexp {_(R|L|SL)$} $master -> flavor]} {
        dict incr flavors $flavor
      }
    }
  }
  set start [get_full_name [lindex $pins 0]]
  set end [get_full_name [lindex $pins end]]
  set start_master [expr {[get_property [lindex $pins 0] is_port] ? "port" : [get_property [get_cells -of_objects [lindex $pins 0]] ref_name]}]
  set end_master [expr {[get_property [lindex $pins end] is_port] ? "port" : [get_property [get_cells -of_objects [lindex $pins end]] ref_name]}]
  puts $out [join [list \
    [format %.1f [sta::time_sta_ui [$path_end slack]]] $start $end $start_master $end_master \
    [format %.1f [sta::time_sta_ui [expr {[$path_end target_clk_delay] + [$path_end clk_skew]}]]] \
    [format %.1f [sta::time_sta_ui [$path_end target_clk_delay]]] \
    [expr {[llength $cells] - 1}] [dict get $flavors R] [dict get $flavors L] [dict get $flavors SL] \
    [format %.1f $wire] [format %.1f $longest] $longest_from [join $cells " "]] ,]
}
close $out
puts "path_classes: [llength $ends] endpoints under $slack_max ps written to $::env(PATHS_CSV)"

# The worst few in full, for the run record
report_checks -path_delay max -slack_max 0 -group_path_count 8 -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
