# ----------------------------------------------------------------------------
# corners.tcl  Liberty, database and one mode's SDC at one or two corners
# ----------------------------------------------------------------------------

# STA-1212 flags output pins of the kit's tie cells and is harmless.
suppress_message STA 1212

# The SDC is read without -mode. Read with -mode, at_mean_arrival gave no
# reference pin, so every port was timed from an ideal clock edge (SS setup
# -231 ps at tile_ready and hold -396 ps at the scan inputs on 8_tree.odb).
# The corners are named ss and ff. The SRAM has only its typical view,
# which serves in both. A SPEF for one corner is read ahead of the SDC,
# because at_mean_arrival fixes each port budget at the clock mean of the
# wires present when the SDC is read: read after it, the extracted clock
# wires moved the register clocks but left the budgets at the estimate
# (+5.1 ps at SS where sign-off read -12.0 ps on the same database).
proc load_corners {odb mode corners {spef ""}} {
  set tags [dict create slow ss fast ff]
  define_corners {*}[lmap corner $corners {dict get $tags $corner}]
  foreach corner $corners {
    set list_file [open $::env(LIB_DIR)/$corner.list]
    foreach lib [split [string trim [read $list_file]] "\n"] {
      read_liberty -corner [dict get $tags $corner] $lib
    }
    close $list_file
  }

  read_db $odb
  if {$spef ne ""} {
    read_spef -corner [dict get $tags $corners] $spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/monarch_imd_$mode.sdc
}

# Worst setup and hold slack in ps at every corner, one line each
proc report_corners {label} {
  foreach corner [sta::scenes] {
    puts [format "%s: %-3s setup %8.1f ps  hold %8.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
  }
}

# repair_design stops (RSZ-3006) at a dont_touch load, where a scan-out
# buffer sits on a flop output that also drives logic, and hold repair stops
# (RSZ-3009) where it would delay a scan input ahead of its port buffer. The
# port buffers are dont_touch so that setup repair can neither remove nor
# resize them, so they are released for these two repairs and held again
# after each.
proc with_port_buffers_free {args} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  {*}$args
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}
