# ----------------------------------------------------------------------------
# cts.tcl  clock trees and post-tree repair by mode
# ----------------------------------------------------------------------------

# STA-1212 flags output pins of the kit's tie cells and is harmless.
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Timing repair, one mode and corner a session
# ----------------------------------------------------------------------------

# Each repair runs in a session with one mode and one corner: func at SS for
# setup and at FF for hold, then shift likewise. Every timing update then
# covers one scene, and each report speaks for one mode and corner. Note
# that the hold sessions cannot see SS setup, which the route stage reports.
#
# Setup repair works on the worst path only (SETUP_REPAIR_TNS 0). With every
# violating endpoint in play it ran past 600 moves with the worst slack no
# longer improving. -verbose prints a progress row every ten moves.
proc repair_session {step mode corner in_odb out_odb} {
  set list_file [open $::env(LIB_DIR)/$corner.list]
  foreach lib [split [string trim [read $list_file]] "\n"] {
    read_liberty $lib
  }
  close $list_file
  read_db $in_odb
  set ::clock_tree_built 1
  read_sdc constraints/monarch_imd_$mode.sdc
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement

  puts "cts: $step in $mode mode at $corner corner, before"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1

  if {$step eq "setup"} {
    # scan_en is a constant in func mode, so placement left its net of some
    # 8,800 loads unbuffered. It is buffered here, in shift mode.
    if {$mode eq "shift"} {
      repair_design
    }
    repair_timing -setup -repair_tns $::env(SETUP_REPAIR_TNS) \
      -max_iterations $::env(SETUP_ITERATIONS) -verbose
  } else {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 15
  }

  detailed_placement
  optimize_mirroring
  check_placement -verbose
  global_connect

  estimate_parasitics -placement
  puts "cts: $step in $mode mode at $corner corner, after"
  report_design_area
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  write_db $out_odb
}

switch $::env(CTS_STEP) {
  setup {
    repair_session setup func slow $::env(IN_ODB) $::env(OUT_ODB)
    exit
  }
  hold_func {
    repair_session hold func fast $::env(IN_ODB) $::env(OUT_ODB)
    exit
  }
  setup_shift {
    repair_session setup shift slow $::env(IN_ODB) $::env(OUT_ODB)
    exit
  }
  hold_shift {
    repair_session hold shift fast $::env(IN_ODB) $::env(OUT_ODB)
    exit
  }
}

# ----------------------------------------------------------------------------
# Libraries, modes and corners
# ----------------------------------------------------------------------------

set read_files {}
foreach corner {slow fast} {
  set list_file [open $::env(LIB_DIR)/$corner.list]
  foreach lib [split [string trim [read $list_file]] "\n"] {
    if {$lib ni $read_files} {
      read_liberty $lib
      lappend read_files $lib
    }
  }
  close $list_file
}

read_db $::env(IN_ODB)
foreach mode {func shift} {
  read_sdc -mode $mode constraints/monarch_imd_$mode.sdc
}

# One scene per mode and corner. The SRAM has only its typical view, which
# serves in both corners.
set scene_libs [dict create ss {} ff {}]
foreach lib [get_libs *] {
  foreach corner {ss ff} {
    set name [$lib name]
    if {[string match *_[string toupper $corner]_* $name] || [string match fakeram_* $name]} {
      dict lappend scene_libs $corner $name
    }
  }
}
foreach mode {func shift} {
  foreach corner {ss ff} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $scene_libs $corner]
  }
}
set_mode func

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The platform's clock wire estimate is 51 ohm/um. The trees are routed on
# M4 and above, so they are estimated at M5's resistance.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree builder
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the capture registers. Their clock pins are taken off here and
# hung on leaf nets of the register tree once it is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts: [llength $macro_clocks] SRAM clock pins disconnected"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set tree_buffer $::env(CTS_BUFFER)
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
  -sink_clustering_enable -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock pins on leaf nets
# ----------------------------------------------------------------------------

# A leaf net is one driven by a tree buffer whose loads are register clock
# pins. Each SRAM takes the ungated leaf whose driver is nearest its clock
# pin.
proc leaf_drivers {root_name} {
  set block [ord::get_db_block]
  set drivers {}
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && \
          [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers == 0} {
      continue
    }
    if {[clock_root_of $net] ne $root_name} {
      continue
    }
    lappend drivers [list $net {*}[[$driver getInst] getLocation]]
  }
  return $drivers
}

# Clock port reached through buffers and inverters alone, so that a net
# behind a clock gate never counts as a leaf of the free-running tree.
proc clock_root_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set leaves {}
foreach entry $macro_clocks {
  lassign $entry inst root_name
  if {![dict exists $leaves $root_name]} {
    dict set leaves $root_name [leaf_drivers $root_name]
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf [dict get $leaves $root_name] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root_name for [$inst getName]"
  }
  $pin connect $best
  puts [format "cts: %-40s on %-24s %.1f um away" [$inst getName] [$best getName] \
    [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
}

# ----------------------------------------------------------------------------
# cfg_clk insertion matched to clk
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
estimate_parasitics -placement

# Crossings between the domains are timed as synchronous, so the short
# cfg_clk tree is delayed at its root to clk's mean arrival. One buffer is
# inserted and measured, the rest are inserted together, and one more
# measurement checks the result, because every measurement is a full update
# of four scenes.
proc insertion_gap {} {
  return [expr {[mean_clock_arrival clk func_ss] - [mean_clock_arrival cfg_clk func_ss]}]
}

proc delay_root {clock count} {
  global delay_cell delay_count
  set port_box [[[ord::get_db_block] findBTerm $clock] getBBox]
  set location [list [ord::dbu_to_microns [$port_box xMin]] [expr {[ord::dbu_to_microns [$port_box yMax]] + 2.0}]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $delay_cell -net [get_nets $clock] -location $location \
      -buffer_name ${clock}_delay_$delay_count -net_name ${clock}_delay_$delay_count
    incr delay_count
  }
  estimate_parasitics -placement
}

set delay_cell  $::env(CTS_DELAY_CELL)
set delay_count 0
set first_gap   [insertion_gap]
set gap         $first_gap
if {$gap > $::env(CTS_MATCH_PS)} {
  delay_root cfg_clk 1
  set gap [insertion_gap]
  set step_delay [expr {max($first_gap - $gap, 1.0)}]
  delay_root cfg_clk [expr {max(0, int(round($gap / $step_delay)))}]
  set gap [insertion_gap]
}
puts [format "cts: cfg_clk delayed by %d x %s, gap to clk %.1f ps before, %.1f ps after" \
  $delay_count $delay_cell $first_gap $gap]

# ----------------------------------------------------------------------------
# Constraints again, with propagated clocks
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which the SDC
# finds only once the trees are final.
foreach mode {func shift} {
  read_sdc -mode $mode constraints/monarch_imd_$mode.sdc
}
set_mode func

detailed_placement
estimate_parasitics -placement

puts "cts: clock arrival before repair"
foreach scene {func_ss func_ff} {
  puts [format "cts:   %-8s clk %.1f ps  cfg_clk %.1f ps" $scene \
    [mean_clock_arrival clk $scene] [mean_clock_arrival cfg_clk $scene]]
}
write_db $::env(OUT_ODB)
