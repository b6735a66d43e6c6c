# ----------------------------------------------------------------------------
# eco_hold.tcl  hold buffers and area recovery on the routed database
# ----------------------------------------------------------------------------

# The find step lists the endpoints with less than ECO_HOLD_MARGIN_PS of hold
# slack in one mode at one corner. The fix step downsizes cells with setup
# slack to spare (eco_area.tcl), puts a chain of hold buffers in front of
# each listed pin, enough to cover its deficit and the margin, and routes
# the touched nets incrementally. Each corner is timed in a session of its
# own, on the extraction of the routed database.
source flow/corners.tcl

set step      $::env(ECO_STEP)
set pin_list  $::env(ECO_PINS)
set margin    $::env(ECO_HOLD_MARGIN_PS)

# Nets with wire ends on gcell lines over their own pins
#
# Detailed route stores a wire cut at a worker boundary as an end with no
# extension. Where such an end lies on a gcell line over a pin of its own
# net, a later worker that starts at that line takes the end for the pin's
# connection, finds none of the pin's access points inside its box and stops
# with DRT-1231 (run 08: net14322 at x 224.580 um, over the SI pin of
# u_model.weight[1]_reg, on a net that the ECO did not touch). Such nets are
# routed again. Only the preferred access point can be read, so the test errs
# towards rerouting. Macro pins have none stored and are skipped.
proc boundary_stub_nets {block} {
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  set lines_y [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }

  set decoder [odb::new_dbWireDecoder]
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }

    # Truncated ends on a gcell line
    set ends {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y ext
        set on_x [dict exists $lines_x $x]
        set on_y [dict exists $lines_y $y]
        if {$ext == 0 && ($on_x || $on_y)} {
          lappend ends [list $x $y $on_x $on_y]
        }
      }
    }

    # Ends over an own pin whose access point is off the line
    set hazard 0
    foreach end $ends {
      lassign $end x y on_x on_y
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        foreach point [$iterm getPrefAccessPoints] {
          lassign [$point getPoint] point_x point_y
          if {($on_x && $inst_x + $point_x != $x) || ($on_y && $inst_y + $point_y != $y)} {
            set hazard 1
          }
        }
      }
    }
    if {$hazard} {
      lappend nets $net
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $nets
}

# ----------------------------------------------------------------------------
# Find: hold endpoints in one mode at one corner
# ----------------------------------------------------------------------------

if {$step eq "find"} {
  set corner $::env(ECO_CORNER)
  set tag [dict get {slow ss fast ff} $corner]
  load_corners $::env(IN_ODB) $::env(ECO_MODE) $corner $::env(SPEF)
  report_corners "eco hold: $::env(ECO_MODE) mode at [string toupper $tag]"

  set ends [find_timing_paths -path_delay min -corner $tag -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1]
  set channel [open $pin_list a]
  foreach path_end $ends {
    puts $channel [format "%s %.2f %s %s" [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}] \
      $::env(ECO_MODE) $tag]
  }
  close $channel
  puts "eco hold: $::env(ECO_MODE) mode, [llength $ends] endpoints under $margin ps at [string toupper $tag]"

  # Pins of the paths near a hold miss, which the area recovery keeps away from
  if {[info exists ::env(ECO_GUARD)]} {
    set paths [find_timing_paths -path_delay min -corner $tag -slack_max $::env(ECO_AREA_GUARD_PS) \
      -group_path_count 100000 -endpoint_path_count 3]
    set guarded [dict create]
    foreach path_end $paths {
      foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL"} {
          dict set guarded [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
        }
      }
    }
    set channel [open $::env(ECO_GUARD) a]
    puts $channel [join [dict keys $guarded] "\n"]
    close $channel
    puts "eco hold: [llength $paths] paths under $::env(ECO_AREA_GUARD_PS) ps, [dict size $guarded] pins guarded"
  }
  exit
}

# ----------------------------------------------------------------------------
# Fix: buffer chains and incremental route
# ----------------------------------------------------------------------------

# Worst deficit of each pin over the modes
set deficits [dict create]
set channel [open $pin_list]
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line pin slack mode corner
  set deficit [expr {$margin - $slack}]
  if {![dict exists $deficits $pin] || [dict get $deficits $pin] < $deficit} {
    dict set deficits $pin $deficit
  }
}
close $channel

load_corners $::env(IN_ODB) func slow $::env(SPEF)
source flow/eco_area.tcl
set block [ord::get_db_block]
set area_max $::env(ECO_AREA_MAX_UM2)
if {[dict size $deficits] == 0 && ($area_max eq "" || [logic_area $block] <= $area_max)} {
  puts "eco hold: no endpoint under $margin ps and no area to recover, database unchanged"
  write_db $::env(OUT_ODB)
  exit
}

# Global route once, so that the touched nets can be routed incrementally
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $signal_layers $::env(ROUTING_ADJUSTMENT)
set_routing_layers -signal $signal_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route
global_route -start_incremental

# Area first, so that the hold chains see the final sizes
set touched {}
foreach inst [recover_area $block $::env(ECO_GUARD)] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}

# A buffer chain goes in front of the pin only, so the other loads of its net
# keep their timing. Setup at SS must keep ECO_HOLD_SETUP_GUARD_PS beyond
# the delay that the chain adds.
set dbu [$block getDbUnitsPerMicron]
set inserted 0
dict for {pin deficit} $deficits {
  set count [expr {int(ceil($deficit / $::env(ECO_HOLD_BUFFER_PS)))}]
  set setup [expr {[get_property [get_pins $pin] slack_max]}]
  if {$setup < $count * $::env(ECO_HOLD_BUFFER_PS) + $::env(ECO_HOLD_SETUP_GUARD_PS)} {
    puts [format "eco hold: %s short by %.1f ps, setup %.1f ps too small for %d buffers" $pin $deficit $setup $count]
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lassign [$iterm getAvgXY] found x y

  # An SRAM pin lies over the bank wall, which has no rows, so its buffers
  # go beside the driver. Placed at the pin, one was legalized 41 um away
  # across the wall (run 08).
  if {[[[$iterm getInst] getMaster] isBlock]} {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lassign [$other getAvgXY] found x y
      }
    }
  }
  lappend touched [$iterm getNet]
  for {set k 0} {$k < $count} {incr k} {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -net $net -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_${inserted}
    incr inserted
  }
  puts [format "eco hold: %s short by %.1f ps, %d buffers, setup %.1f ps before" $pin $deficit $count $setup]
}

# Only the new buffers may move, so no routed cell leaves its wires
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The old wire of each touched net still reaches the pin that now hangs on
# a buffer, so it is removed and the net routed again.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# An incremental detailed route can stop on a pin that it finds no access
# point for (DRT-1231), on a net that was not touched. The stage then lists
# the pin in ECO_REROUTE and runs again, and the wire of each listed pin's
# net is removed here so that the net is routed again with the rest.
if {[file exists $::env(ECO_REROUTE)]} {
  set channel [open $::env(ECO_REROUTE)]
  foreach pin [split [string trim [read $channel]] "\n"] {
    if {$pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco hold: wire of [$net getName] removed for $pin"
    }
  }
  close $channel
}
foreach net [boundary_stub_nets $block] {
  odb::dbWire_destroy [$net getWire]
  puts "eco hold: wire of [$net getName] removed, truncated end on a gcell line over its pin"
}
global_route -end_incremental
puts "eco hold: $inserted buffers"

set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc $::env(REPORT_DIR)/route_eco_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -verbose 1
write_db $::env(OUT_ODB)
