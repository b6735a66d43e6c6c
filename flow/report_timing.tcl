# ----------------------------------------------------------------------------
# report_timing.tcl  SS timing summary of a netlist or database
# ----------------------------------------------------------------------------

set root   [file normalize [file join [file dirname [info script]] ..]]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $::env(IN_ODB)}]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "timing_$mode.rpt"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# ----------------------------------------------------------------------------
# Libraries, SS corner
# ----------------------------------------------------------------------------

# The kit's Liberty goes first so that the SDC is read in its ps and fF.
# STA-1212 flags output pins of the kit's tie cells and is harmless.
suppress_message STA 1212
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA INVBUF SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set placed [string equal [file extension $design] ".odb"]
if {$placed} {
  read_db $design
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_verilog $design
  link_design monarch_imd
}

# A database with a clock tree is timed with propagated clocks.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}

# OCV derates, the fakeram's among them, come with the SDC.
read_sdc $root/constraints/monarch_imd_$mode.sdc

if {$placed} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

with_output_to_variable unconstrained {
  check_setup -unconstrained_endpoints
}
set unconstrained_count 0
regexp {There (?:are|is) (\d+) unconstrained} $unconstrained -> unconstrained_count

with_output_to_variable setup {
  check_setup -verbose
}

set channel [open $report w]
puts $channel "design         $design"
puts $channel "mode           $mode"
puts $channel "parasitics     [expr {$placed ? "placement estimate" : "none (netlist)"}]"
puts $channel ""
puts $channel [format "setup WNS      %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "setup TNS      %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "hold WNS       %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $channel [format "hold TNS       %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $channel "unconstrained  $unconstrained_count endpoints"
puts $channel ""
puts $channel "check_setup -verbose:"
puts $channel [expr {[string trim $setup] eq "" ? "(clean)" : $setup}]
close $channel

set worst [lrange [find_timing_paths -path_delay max -group_path_count 20 \
  -endpoint_path_count 1 -sort_by_slack] 0 19]
set channel [open $report a]
puts $channel "\nWorst setup paths\n"
puts $channel [format "%9s  %-8s  %-60s  %s" slack_ps clock startpoint endpoint]
foreach path $worst {
  set clock [get_property $path endpoint_clock]
  puts $channel [format "%9.1f  %-8s  %-60s  %s" \
    [get_property $path slack] \
    [expr {$clock eq "" ? "-" : [get_name $clock]}] \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $channel

report_checks -path_delay max -sort_by_slack -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -format end >> $report
if {$unconstrained_count > 0} {
  report_checks -unconstrained -group_path_count 20 -format end >> $report
}

puts [exec head -12 $report]
