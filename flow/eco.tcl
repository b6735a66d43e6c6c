# ----------------------------------------------------------------------------
# eco.tcl  threshold swaps for setup on the routed database
# ----------------------------------------------------------------------------

# Every cell of the kit has the same footprint and pins in its three
# threshold flavors (R, L, SL), so a swap needs no new wire. Setup misses at
# SS take the next faster flavor on every data cell of each path with less
# than ECO_SETUP_MARGIN_PS of slack.
# Only the SS corner is loaded: with the FF libraries as well, whose arcs
# differ on some cells, timing crashed after the first swap.

source flow/corners.tcl
load_corners $::env(IN_ODB) $::env(ECO_MODE) slow $::env(SPEF)
report_corners "eco: $::env(ECO_MODE) mode, before"

set faster [dict create R L L SL]

# Cells of a path from its endpoint back to and with the launching register.
# The clock network behind that register is left alone.
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
    if {[get_property $pin is_register_clock]} {
      break
    }
  }
  return $cells
}

# The port buffers are dont_touch and keep their flavor (ODB-0368 in run 12,
# where a failing path ran through the dec_ready port buffer).
proc swap_flavor {cell_name steps} {
  if {[[sta::sta_to_db_inst [get_cells $cell_name]] isDoNotTouch]} {
    return 0
  }
  set master [get_property [get_cells $cell_name] ref_name]
  if {![regexp {^(.+)_(R|L|SL)$} $master -> base flavor] || ![dict exists $steps $flavor]} {
    return 0
  }
  set target ${base}_[dict get $steps $flavor]
  if {[get_lib_cells -quiet */$target] eq ""} {
    return 0
  }
  replace_cell [get_cells $cell_name] $target
  return 1
}

proc worst_ends {delay corner} {
  return [find_timing_paths -path_delay $delay -corner $corner -slack_max $::env(ECO_SETUP_MARGIN_PS) \
    -group_path_count 500 -endpoint_path_count 1]
}

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------

set setup_swaps 0
for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
  set ends [worst_ends max ss]
  if {[llength $ends] == 0} {
    break
  }
  set swapped 0
  foreach path_end $ends {
    foreach cell [path_cells $path_end] {
      if {[string match clk* $cell]} {
        continue
      }
      incr swapped [swap_flavor $cell $faster]
    }
  }
  incr setup_swaps $swapped
  puts "eco: setup round $round, [llength $ends] endpoints, $swapped cells faster"
  if {$swapped == 0} {
    break
  }
}

report_corners "eco: $::env(ECO_MODE) mode, after"
puts "eco: $setup_swaps cells made faster"
write_db $::env(OUT_ODB)
