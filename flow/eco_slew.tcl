# ----------------------------------------------------------------------------
# eco_slew.tcl  threshold swaps for slew on the routed database
# ----------------------------------------------------------------------------

# A pin whose slew at SS lies within ECO_SLEW_MARGIN_PS of its limit gets
# the next faster flavor on the cell that drives its net. The flavors share
# footprint and pins, so no wire changes. Only the SS corner is loaded, as
# in eco.tcl.

source flow/corners.tcl
load_corners $::env(IN_ODB) func slow $::env(SPEF)

set faster [dict create R L L SL]
set margin $::env(ECO_SLEW_MARGIN_PS)

# Pins over the limit less the margin, from a report of violators against
# a limit lowered by the margin
proc slow_pins {limit margin} {
  set_max_transition [expr {$limit - $margin}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc driver_of {pin_name} {
  set pin [get_pins $pin_name]
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return [get_full_name [get_cells -of_objects $driver]]
  }
  return ""
}

# The port buffers are dont_touch and keep their flavor, as in eco.tcl.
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
  puts "eco slew: $cell_name $master -> $target"
  return 1
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

report_corners "eco slew: before"
set limit $::env(MAX_SLEW_PS)
set swaps 0
for {set round 0} {$round < 2} {incr round} {
  set pins [slow_pins $limit $margin]
  puts "eco slew: round $round, [llength $pins] pins over [expr {$limit - $margin}] ps"
  set swapped 0
  foreach driver [lsort -unique [lmap pin $pins {driver_of $pin}]] {
    if {$driver ne ""} {
      incr swapped [swap_flavor $driver $faster]
    }
  }
  incr swaps $swapped
  if {$swapped == 0} {
    break
  }
}

set_max_transition $limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set left [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
report_corners "eco slew: after"
puts "eco slew: $swaps cells made faster, $left pins over $limit ps"
write_db $::env(OUT_ODB)
