# ----------------------------------------------------------------------------
# eco_area.tcl  downsizing off the critical paths
# ----------------------------------------------------------------------------

# Sourced by the fix step of eco_hold.tcl, with the SS corner of func mode
# loaded and incremental global routing started. A cell with setup slack to
# spare takes the smallest usable cell of its function and flavor, until
# the cell area comes down to ECO_AREA_MAX_UM2. The smaller cell keeps the old
# one's origin, so it stays inside the old footprint and only its own nets
# are routed again.

# Area of the logic cells, as sign-off counts it (no fill, taps or SRAMs)
proc logic_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# The kit's names give function, drive and flavor (NAND2x1p5_ASAP7_75t_L).
# Cells of one base name and flavor share their pins and function.
proc drive_classes {} {
  set classes [dict create]
  foreach lib_cell [get_lib_cells */*] {
    set name [get_name $lib_cell]
    if {![regexp {^(.+?)x(?:\d+|p\d+|\d+p\d+)f?_ASAP7_75t_(R|L|SL)$} $name -> base flavor]} {
      continue
    }
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      dict set classes $base/$flavor $name 1
    }
  }
  return $classes
}

# Load pins whose slew or capacitance is over the limits, the slew limit
# lowered by ECO_SLEW_MARGIN_PS as in the slew stage
proc overloaded_pins {} {
  set_max_transition [expr {$::env(MAX_SLEW_PS) - $::env(ECO_SLEW_MARGIN_PS)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set_max_transition $::env(MAX_SLEW_PS) [current_design]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Worst setup slack (ps) at the outputs, empty where none is timed
proc output_slack {inst} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Downsizing
# ----------------------------------------------------------------------------

# A cell whose input net holds a pin of a path near a hold miss (listed in
# the guard file by the find step) keeps its size, because a smaller input
# load speeds up the other loads of that net. Clock cells, registers, hold
# cells, dont_touch port buffers and untimed cells keep theirs as well.
# Returns the resized instances.
proc recover_area {block guard_file} {
  set area_max $::env(ECO_AREA_MAX_UM2)
  set slack_min $::env(ECO_AREA_SLACK_PS)
  set area [logic_area $block]
  puts [format "eco area: %.1f um2 of logic cells, limit %s" $area $area_max]
  if {$area_max eq "" || $area <= $area_max} {
    return {}
  }

  set guarded [dict create]
  set channel [open $guard_file]
  foreach pin [split [string trim [read $channel]] "\n"] {
    dict set guarded $pin 1
  }
  close $channel

  # Candidates, largest saving first
  set dbu [$block getDbUnitsPerMicron]
  set classes [drive_classes]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$inst isDoNotTouch] || [string match clk* [$inst getName]]
        || [regexp {^(SDF|DFF|DHL|DLL|ICG|HB)} $name]
        || ![regexp {^(.+?)x(?:\d+|p\d+|\d+p\d+)f?_ASAP7_75t_(R|L|SL)$} $name -> base flavor]
        || ![dict exists $classes $base/$flavor]} {
      continue
    }
    set smallest ""
    set smallest_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    foreach other [dict keys [dict get $classes $base/$flavor]] {
      set other_master [[ord::get_db] findMaster $other]
      set other_area [expr {double([$other_master getWidth]) * [$other_master getHeight] / $dbu / $dbu}]
      if {$other_area < $smallest_area - 1e-6} {
        set smallest $other
        set smallest_area $other_area
      }
    }
    if {$smallest eq ""} {
      continue
    }

    set skip 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set skip 1
      }
      if {[$iterm isInputSignal]} {
        foreach other [$net getITerms] {
          if {[dict exists $guarded [[$other getInst] getName]/[[$other getMTerm] getName]]} {
            set skip 1
          }
        }
      }
    }
    if {$skip} {
      continue
    }
    set slack [output_slack $inst]
    if {$slack eq "" || $slack < $slack_min} {
      continue
    }
    set saving [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu - $smallest_area}]
    lappend candidates [list $saving [$inst getName] $name $smallest]
  }
  set candidates [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]]
  puts "eco area: [llength $candidates] candidates with $slack_min ps of setup slack at SS"

  # Rounds of downsizing. A cell whose own slack falls under the minimum,
  # or whose net goes over the slew or capacitance limit, takes its old
  # size back and stays out.
  set resized [dict create]
  set next 0
  for {set round 0} {$round < 8 && $area > $area_max && $next < [llength $candidates]} {incr round} {
    set batch {}
    while {$area > $area_max && $next < [llength $candidates]} {
      lassign [lindex $candidates $next] saving inst_name old new
      incr next
      replace_cell [get_cells $inst_name] $new
      set area [expr {$area - $saving}]
      lappend batch [list $saving $inst_name $old $new]
    }

    # Incremental timing after many swaps in one session read stale worst
    # slacks (-697.9 ps at SS where a fresh session found -9.3), so each
    # round is timed afresh.
    sta::delays_invalid
    set overloaded [dict create]
    foreach pin [overloaded_pins] {
      set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set overloaded [[$iterm getInst] getName] 1
        }
      }
    }
    set restored 0
    foreach entry $batch {
      lassign $entry saving inst_name old new
      set slack [output_slack [$block findInst $inst_name]]
      if {[dict exists $overloaded $inst_name] || $slack eq "" || $slack < $slack_min} {
        replace_cell [get_cells $inst_name] $old
        set area [expr {$area + $saving}]
        incr restored
      } else {
        dict set resized $inst_name [list $old $new]
      }
    }
    puts [format "eco area: round %d, %d cells smaller, %d restored, %.1f um2" $round \
      [expr {[llength $batch] - $restored}] $restored $area]
  }

  # Cells that later rounds took under the minimum
  sta::delays_invalid
  foreach inst_name [dict keys $resized] {
    set slack [output_slack [$block findInst $inst_name]]
    if {$slack eq "" || $slack < $slack_min} {
      replace_cell [get_cells $inst_name] [lindex [dict get $resized $inst_name] 0]
      dict unset resized $inst_name
      puts [format "eco area: %s restored at %.1f ps" $inst_name $slack]
    }
  }
  sta::delays_invalid

  dict for {inst_name masters} $resized {
    puts "eco area: $inst_name [join $masters { -> }]"
  }
  puts [format "eco area: %d cells smaller, %.1f um2 of logic cells" [dict size $resized] [logic_area $block]]
  return [lmap inst_name [dict keys $resized] {$block findInst $inst_name}]
}
