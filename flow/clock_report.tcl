# ----------------------------------------------------------------------------
# clock_report.tcl  clock insertion, skew and port register offsets
# ----------------------------------------------------------------------------

# STA-1212 flags output pins of the kit's tie cells and is harmless.
suppress_message STA 1212

set corner      [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set report      $::env(REPORT)

set list_file [open $::env(LIB_DIR)/$corner.list]
foreach lib [split [string trim [read $list_file]] "\n"] {
  read_liberty $lib
}
close $list_file

read_db $::env(IN_ODB)
set ::clock_tree_built 1
# A SPEF goes in ahead of the SDC, so that the port budgets that the SDC
# places at the clock mean see the extracted clock wires.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
read_sdc constraints/monarch_imd_func.sdc
source $::env(SET_RC_TCL)
if {![info exists ::env(SPEF)]} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------

# Latency of every register clock pin, midway between early and late, as
# the port budgets of the SDC count it. SRAM clock pins are left out.
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

set channel [open $report w]
puts $channel "design   $::env(IN_ODB)"
puts $channel "corner   $corner"
puts $channel "wires    [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "placement estimate"}]"
puts $channel ""
puts $channel [format "%-8s %9s %9s %9s %9s %9s" clock registers min_ps mean_ps max_ps skew_ps]

set means {}
foreach clock {clk cfg_clk} {
  set times {}
  dict for {pin corners} [dict get $arrivals $clock] {
    lappend times [picoseconds [lindex [dict values $corners] 0]]
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  puts $channel [format "%-8s %9d %9.1f %9.1f %9.1f %9.1f" $clock [llength $times] $low $mean $high \
    [expr {$high - $low}]]
}
set gap [expr {[dict get $means clk] - [dict get $means cfg_clk]}]
puts $channel [format "\ninsertion gap, clk less cfg_clk: %.1f ps" $gap]

# Setup and hold skew as the timer sees it, common path removed
puts $channel ""
close $channel
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report

# ----------------------------------------------------------------------------
# Registers at the ports
# ----------------------------------------------------------------------------

set inputs  [get_ports {job_valid job_data* tile_valid tile_addr* tile_data* dec_ready s_axi_*} \
  -filter "direction == input"]
set outputs [get_ports {job_ready tile_ready dec_valid dec_data* s_axi_*} -filter "direction == output"]

# Registers one timing arc from a port, keyed by their clock pin
set port_pins {}
foreach port $inputs {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set port_pins [get_full_name [get_cells -of_objects $pin]]/CLK [get_full_name $port]
  }
}
foreach port $outputs {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    dict set port_pins [get_full_name [get_cells -of_objects $pin]]/CLK [get_full_name $port]
  }
}

# Sign-off's clocks check judges these offsets, so they are only listed here
set channel [open $report a]
puts $channel "\nregisters at the ports, offset from their clock's mean\n"
puts $channel [format "%-8s %9s %11s %11s" clock registers earliest_ps latest_ps]
set furthest {}
foreach clock {clk cfg_clk} {
  set offsets {}
  dict for {pin corners} [dict get $arrivals $clock] {
    set name [get_full_name $pin]
    if {![dict exists $port_pins $name]} {
      continue
    }
    set offset [expr {[picoseconds [lindex [dict values $corners] 0]] - [dict get $means $clock]}]
    lappend offsets $offset
    lappend furthest [list [expr {abs($offset)}] $offset $clock $name [dict get $port_pins $name]]
  }
  if {[llength $offsets] == 0} {
    puts $channel [format "%-8s %9d %11s %11s" $clock 0 - -]
    continue
  }
  puts $channel [format "%-8s %9d %11.1f %11.1f" $clock [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Ten furthest from the mean
puts $channel ""
puts $channel [format "%-8s %9s  %-44s %s" clock offset_ps register port]
foreach entry [lrange [lsort -real -decreasing -index 0 $furthest] 0 9] {
  lassign $entry size offset clock pin port
  puts $channel [format "%-8s %9.1f  %-44s %s" $clock $offset $pin $port]
}
close $channel
puts [exec cat $report]
