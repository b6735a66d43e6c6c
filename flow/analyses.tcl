# ----------------------------------------------------------------------------
# analyses.tcl  accumulator loops, lane slices and SLVT share
# ----------------------------------------------------------------------------

set root      [file normalize [file join [file dirname [info script]] ..]]
set odb_file  $::env(IN_ODB)
set spef_file $::env(SPEF)
set positions $::env(POSITIONS)
set report    $::env(REPORT)

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach path [list $odb_file $spef_file $positions $::env(LIB_DIR)/slow.list] {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
}

# ----------------------------------------------------------------------------
# Libraries, database, constraints, parasitics
# ----------------------------------------------------------------------------

source $root/flow/read_libs.tcl
read_db $odb_file
set ::clock_tree_built 1
read_spef $spef_file
read_sdc $root/constraints/monarch_imd_func.sdc

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set channel [open $report w]
puts $channel "design      $odb_file"
puts $channel "parasitics  $spef_file"
puts $channel "positions   $positions"
puts $channel "corner      SS (slow Liberty), mode func, setup"
puts $channel [format "block       setup WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# ----------------------------------------------------------------------------
# Accumulator loops
# ----------------------------------------------------------------------------

# Each entry: label, cell pattern, name filter, RTL file, text of the line
# that closes the loop. The lane accumulators are taken one lane at a time.
set accumulators {}
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  lappend accumulators [list "lane $lane sum" *lane_sum* "g_lane\[$lane\]" var_accum.sv "lane_sum <="]
  lappend accumulators [list "lane $lane sse" *lane_sse* "g_lane\[$lane\]" var_accum.sv "lane_sse <="]
}
lappend accumulators {"block sum"   u_stats.total_sum*  "" block_stats.sv "total_sum                <="}
lappend accumulators {"block sse"   u_stats.total_sse*  "" block_stats.sv "total_sse                <="}
lappend accumulators {"16x16 sum"   u_stats.part16_sum* "" block_stats.sv "assign next16_sum"}
lappend accumulators {"16x16 sse"   u_stats.part16_sse* "" block_stats.sv "assign next16_sse"}
lappend accumulators {"32x32 sum"   u_stats.part32_sum* "" block_stats.sv "assign next32_sum"}
lappend accumulators {"32x32 sse"   u_stats.part32_sse* "" block_stats.sv "assign next32_sse"}

proc rtl_line {file text} {
  set handle [open $::root/rtl/$file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[string first $text $line] >= 0} {
      close $handle
      return [list "rtl/$file:$number" [string trim $line]]
    }
  }
  close $handle
  fail "no line with '$text' in rtl/$file"
}

puts $channel "\n1. Accumulator loops\n"
puts $channel "Worst setup path from a register of each accumulator back into the same"
puts $channel "accumulator, beside the worst path into it from anywhere.\n"
puts $channel [format "%-12s %5s %10s %10s  %-44s %s" accumulator bits loop_ps input_ps startpoint endpoint]

set loop_worst {}
foreach entry $accumulators {
  lassign $entry label pattern filter file text
  set cells {}
  foreach cell [get_cells -quiet $pattern] {
    if {$filter eq "" || [string first $filter [get_full_name $cell]] >= 0} {
      lappend cells $cell
    }
  }
  if {$cells eq {}} {
    fail "no registers for $label ($pattern)"
  }
  set clock_pins [get_pins -of_objects $cells -filter "lib_pin_name == CLK"]
  set data_pins  [get_pins -of_objects $cells -filter "lib_pin_name == D"]
  # A search frees the paths of the one before, so each is read at once.
  set path [lindex [find_timing_paths -from $clock_pins -to $data_pins -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    fail "no loop path through $label"
  }
  set slack      [get_property $path slack]
  set startpoint [get_full_name [get_property $path startpoint]]
  set endpoint   [get_full_name [get_property $path endpoint]]
  set input [lindex [find_timing_paths -to $data_pins -path_delay max -group_path_count 1] 0]
  puts $channel [format "%-12s %5d %10.1f %10.1f  %-44s %s" $label [llength $cells] $slack \
    [get_property $input slack] $startpoint $endpoint]
  dict set loop_worst $label [list $slack $clock_pins $data_pins]
  dict set loop_lines $label [rtl_line $file $text]
}

puts $channel "\nThe RTL line that closes each loop in one cycle:\n"
set printed {}
dict for {label where} $loop_lines {
  lassign $where place line
  if {[lsearch $printed $place] < 0} {
    lappend printed $place
    puts $channel [format "%-24s %s" $place $line]
  }
}

# Full paths of the worst lane loop and the worst block statistics loop
foreach kind {lane other} {
  set worst_label ""
  dict for {label data} $loop_worst {
    if {[string match "lane *" $label] != [string equal $kind lane]} {
      continue
    }
    if {$worst_label eq "" || [lindex $data 0] < [lindex [dict get $loop_worst $worst_label] 0]} {
      set worst_label $label
    }
  }
  lassign [dict get $loop_worst $worst_label] slack clock_pins data_pins
  puts $channel "\nWorst loop path, $worst_label\n"
  close $channel
  report_checks -from $clock_pins -to $data_pins -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $report
  set channel [open $report a]
}

# ----------------------------------------------------------------------------
# Lane slices around the keep-out
# ----------------------------------------------------------------------------

set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq {}} {
  fail "no hard placement blockage for the keep-out"
}
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1

# Lane registers by name
set lane_cells [dict create]
foreach cell [get_cells -quiet {u_hfilt.* u_vfilt.* u_resid.* u_var.*}] {
  set name [get_full_name $cell]
  if {[regexp {^(u_hfilt|u_vfilt|u_resid|u_var)\.g_lane\[(\d+)\]\.} $name]} {
    dict set lane_cells $name $cell
  }
}

# Scripted positions with each register's centre
set handle [open $positions]
gets $handle header
if {$header ne "instance,x_um,y_um,orient"} {
  fail "unexpected header in $positions: $header"
}
set scripted {}
set centres [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line ,] name x_um y_um
  if {![dict exists $lane_cells $name]} {
    fail "scripted register $name is not in the database"
  }
  if {![regexp {^(u_\w+)\.g_lane\[(\d+)\]\.} $name -> unit lane]} {
    fail "unparsed name in $positions: $name"
  }
  set cell   [dict get $lane_cells $name]
  set width  [[[sta::sta_to_db_inst $cell] getMaster] getWidth]
  set centre [expr {round($x_um * $dbu) + $width / 2}]
  set y      [expr {round($y_um * $dbu)}]
  lappend scripted [list $cell $unit $lane $centre $y]
  dict lappend centres "$lane $unit" $centre
}
close $handle
if {$scripted eq {}} {
  fail "no scripted positions in $positions"
}

# The slice settings changed between runs, so each unit column's target is
# taken as the median centre of its registers, which most of them sit on.
# As in flow/slice.py, a register more than a quarter column from its target
# was stepped sideways around the keep-out.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set lanes [expr {1 + max(0, [tcl::mathfunc::max {*}[lmap entry $scripted {lindex $entry 2}]])}]
if {$lanes < 2 || ![dict exists $centres "0 u_hfilt"] || ![dict exists $centres "[expr {$lanes - 1}] u_hfilt"]} {
  fail "cannot find the lane pitch from $positions"
}
set column [expr {([median [dict get $centres "[expr {$lanes - 1}] u_hfilt"]] \
  - [median [dict get $centres "0 u_hfilt"]]) / ($lanes - 1)}]
set west [expr {[median [dict get $centres "0 u_hfilt"]] - $column / 8}]
set east [expr {$west + $lanes * $column}]

set groups [dict create stepped {} rows {} other {}]
set offsets {}
set by_lane [dict create]
foreach entry $scripted {
  lassign $entry cell unit lane centre y
  set offset [expr {abs($centre - [median [dict get $centres "$lane $unit"]])}]

  set slack_in  [get_property [get_pins -of_objects $cell -filter "lib_pin_name == D"] slack_max]
  set slack_out [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max]
  set slack [expr {min($slack_in, $slack_out)}]

  if {$offset > $column / 4} {
    set group stepped
    lappend offsets [expr {$offset / double($dbu)}]
  } elseif {$y + $row_height > $keep_y0 && $y < $keep_y1} {
    set group rows
  } else {
    set group other
  }
  dict lappend groups $group $slack
  dict lappend by_lane "$lane $group" $slack
}

proc summary {values} {
  set sorted [lsort -real $values]
  set count  [llength $sorted]
  if {$count == 0} {
    return [format "%9d %9s %9s %9s %9s" 0 - - - -]
  }
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  set low  [lindex $sorted [expr {$count / 10}]]
  set median [lindex $sorted [expr {$count / 2}]]
  return [format "%9d %9.1f %9.1f %9.1f %9.1f" $count [lindex $sorted 0] $low $median $mean]
}

puts $channel "\n2. Lane slices around the keep-out\n"
puts $channel [format "Keep-out blockage x %.3f to %.3f um, y %.3f to %.3f um." \
  [expr {$keep_x0 / double($dbu)}] [expr {$keep_x1 / double($dbu)}] [expr {$keep_y0 / double($dbu)}] \
  [expr {$keep_y1 / double($dbu)}]]
puts $channel [format "%d lane columns of %.3f um from x %.3f to %.3f um, found from the positions." \
  $lanes [expr {$column / double($dbu)}] [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]
puts $channel "Slack of a register is the worst setup slack into its D pin or out of its output."
puts $channel "Stepped registers sit more than a quarter column from their column's target,"
puts $channel "and keep-out rows are the other registers in the rows the blockage cuts.\n"
puts $channel [format "%-24s %9s %9s %9s %9s %9s" group registers worst_ps p10_ps median_ps mean_ps]
set labels [dict create stepped "stepped around keep-out" rows "keep-out rows, in column" other "other rows"]
foreach group {stepped rows other} {
  puts $channel [format "%-24s %s" [dict get $labels $group] [summary [dict get $groups $group]]]
}
if {$offsets ne {}} {
  puts $channel [format "\nStepped registers lie %.1f to %.1f um from their targets." \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

puts $channel "\nBy lane\n"
puts $channel [format "%-5s %-24s %9s %9s %9s %9s %9s" lane group registers worst_ps p10_ps median_ps mean_ps]
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach group {stepped rows other} {
    if {[dict exists $by_lane "$lane $group"]} {
      puts $channel [format "%-5d %-24s %s" $lane [dict get $labels $group] [summary [dict get $by_lane "$lane $group"]]]
    }
  }
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# Counted as in flow/slvt_share.py: cells with a threshold flavor, without
# taps, fill and decap. The lane region is the slice span at full height.
# Synthesis flattened the logic, so only the lane registers keep lane names.
set scopes {block region registers}
foreach scope $scopes {
  foreach flavor {R L SL} {
    dict set flavors "$scope $flavor" 0
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  dict incr flavors "block $flavor"
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$middle >= $west && $middle < $east} {
    dict incr flavors "region $flavor"
  }
  if {[regexp {^(u_hfilt|u_vfilt|u_resid|u_var)\.g_lane\\?\[} [$inst getName]]} {
    dict incr flavors "registers $flavor"
  }
}

puts $channel "\n3. SLVT share\n"
puts $channel [format "%-34s %8s %8s %8s %8s %8s" scope RVT LVT SLVT total SLVT_%]
set scope_labels [dict create block "whole block" \
  region [format "lane region, x %.1f to %.1f um" [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]] \
  registers "lane registers"]
foreach scope $scopes {
  lassign [lmap flavor {R L SL} {dict get $flavors "$scope $flavor"}] rvt lvt slvt
  set total [expr {$rvt + $lvt + $slvt}]
  if {$total == 0} {
    fail "no cells counted for $scope"
  }
  puts $channel [format "%-34s %8d %8d %8d %8d %8.1f" [dict get $scope_labels $scope] \
    $rvt $lvt $slvt $total [expr {100.0 * $slvt / $total}]]
}

close $channel
puts "analyses written to $report"
