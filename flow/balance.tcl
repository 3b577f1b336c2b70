source [file join [file dirname [info script]] setup.tcl]

# SESSION
# The routed database of the ECO stage, with parasitics extracted as there. Every edit of this
# stage swaps a cell for its twin of the same footprint, so no wire changes. The extraction
# rewrites every wire and drops the router's patches, so the swaps are made on this session's
# copy to be timed, and written into a clean copy of the ECO stage's database at the end.
set source_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "$build_dir/5_eco.odb"}]
set target_db [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : "$build_dir/5_balance.odb"}]
set_thread_count $threads
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $source_db
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
source $root_dir/constraints/func.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }

# EXTRACTION
# Via resistance from the platform's values, which the technology LEF leaves at zero.
set tech [ord::get_db_tech]
set rc [open $platform_dir/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
    [$tech findLayer $via] setResistance [expr {1000.0 * $kohms}]
  }
}
close $rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/balance_[pid].spef
write_spef $spef
foreach corner {SS FF} { read_spef -corner $corner $spef }
file delete $spef

set swaps {}

# CLOCK PAIR
# The ECO stage's pads are sized before its new routing, and R10's routing left cfg_clk 18.3 ps
# late at SS and 2.3 ps at FF. An SLVT twin gains about three times as much at SS as at FF,
# which is the shape of that gap, so whole levels of the later clock's tree, from its port
# down, take SLVT twins where that narrows the larger of the two gaps.
proc pair_gaps {} {
  lassign [::clock_arrival::measure core_clk] - - core
  lassign [::clock_arrival::measure cfg_clk] - - cfg
  return [lmap corner {SS FF} {expr {1e12 * ([dict get $core $corner] - [dict get $cfg $corner])}}]
}

proc gap_score {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}

# The twin of an LVT cell in another flavour (SL or R), with the same footprint
proc flavour_twin {inst tag} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name "_ASAP7_75t_$tag" twin]} { return "" }
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} { return "" }
  return $master
}
proc faster_twin {inst} { return [flavour_twin $inst SL] }

# Buffers and inverters of a clock's tree by depth from its port. The walk stops at clock
# gates, so every level above them is common to all the clock's registers.
proc tree_levels {port} {
  set levels {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set level {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend level $inst
        lappend next $output
      }
    }
    if {[llength $level]} { lappend levels $level }
    set nets $next
  }
  return $levels
}

set gaps [pair_gaps]
puts [format "balance: before, core_clk minus cfg_clk %.1f ps at SS, %.1f ps at FF" {*}$gaps]
set late [expr {[lindex $gaps 0] < 0 ? "cfg_clk" : "core_clk"}]
set depth 0
set kept 0
foreach level [tree_levels $late] {
  set swapped {}
  foreach inst $level {
    set twin [faster_twin $inst]
    if {$twin eq ""} continue
    lappend swapped [list $inst [$inst getMaster]]
    $inst swapMaster $twin
  }
  if {[llength $swapped]} {
    set trial [pair_gaps]
    if {[gap_score $trial] < [gap_score $gaps]} {
      set gaps $trial
      incr kept [llength $swapped]
      foreach entry $swapped { lappend swaps [[lindex $entry 0] getName] }
      puts [format "balance: %s level %d, %d cells to SLVT, %.1f ps at SS, %.1f ps at FF" \
        $late $depth [llength $swapped] {*}$gaps]
    } else {
      foreach entry $swapped { lassign $entry inst master; $inst swapMaster $master }
    }
  }
  incr depth
}
puts [format "balance: after, %d cells of %s to SLVT, core_clk minus cfg_clk %.1f ps at SS, %.1f ps at FF" \
  $kept $late {*}$gaps]

# PATHS
proc worst_ps {delay} { return [expr {1e12 * [sta::worst_slack_cmd $delay]}] }
# A path end is freed when a swap changes the timing graph, so the cells of every path are
# collected, by name, before the first swap. The endpoint's own cell is left out when asked:
# a hold repair slows the launch and the data, not the capturing register.
proc path_cells {path_end {with_end 1}} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end_cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
  set end_name [expr {[llength $end_cell] ? [get_full_name $end_cell] : ""}]
  set cells {}
  set on_data 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_full_name $pin] eq $start} { set on_data 1 }
    if {!$on_data} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} continue
    if {!$with_end && [get_full_name $cell] eq $end_name} continue
    lappend cells [[sta::sta_to_db_inst $cell] getName]
  }
  return [lsort -unique $cells]
}
# Each named cell that has a twin by the given procedure takes it. The cells and their old
# masters are returned, so that the swaps can be undone.
proc swap_twins {names twin_proc} {
  set swapped {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    set twin [$twin_proc $inst]
    if {$twin eq ""} continue
    lappend swapped [list $inst [$inst getMaster]]
    $inst swapMaster $twin
  }
  return $swapped
}
proc undo_twins {swapped} {
  foreach entry $swapped { lassign $entry inst master; $inst swapMaster $master }
}
set block [ord::get_db_block]
set setup_margin 2.0

# HOLD
# The ECO stage repairs hold with an 8 ps margin on the wires of the route stage and then
# routes every net again, which moves clock and data wires alike. R13N's refit came out of it
# at -6.0 ps at FF on three scan inputs of lane 3 fed straight from flops of lane 2's
# multiply-add, 55 um away with no cell between: against the route stage's wires, the launch
# clock arrived 5.7 ps earlier and the data wire was 7.3 ps faster (14.2 ps to 6.8 ps), which
# took the slack from +9.9 ps to -6.0 ps. The flow's extraction gave the sign-off figure to
# 0.1 ps there. The cells of each path below zero at FF, from its start point on but without
# the capturing register, take RVT twins of the same footprint, which need no new wires; on
# such a scan hop the launching flop is the only cell. A path's swaps are kept if they raise
# its slack and leave the worst setup slack at SS no lower than the lower of its value before
# this pass and the setup margin.
proc slower_twin {inst} { return [flavour_twin $inst R] }
# The endpoint is found again by name, a pin or an output port, since swaps free path ends.
proc endpoint_hold {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} { set object [get_ports -quiet $name] }
  return [get_property [find_timing_paths -path_delay min -to $object] slack]
}
set setup_floor [expr {min([worst_ps max], $setup_margin)}]
puts [format "balance: hold before, worst %.2f ps, setup %.2f ps" [worst_ps min] [worst_ps max]]
set hold_paths [lmap path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
  -slack_max 0.0] {list [get_full_name [get_property $path_end endpoint]] [path_cells $path_end 0]}]
set kept 0
set undone 0
foreach entry $hold_paths {
  lassign $entry endpoint names
  set slack [endpoint_hold $endpoint]
  set swapped [swap_twins $names slower_twin]
  if {![llength $swapped]} continue
  set after [endpoint_hold $endpoint]
  set keep [expr {$after > $slack && [worst_ps max] >= $setup_floor}]
  if {!$keep} {
    undo_twins $swapped
    incr undone
  } else {
    foreach item $swapped { lappend swaps [[lindex $item 0] getName] }
    incr kept [llength $swapped]
  }
  puts [format "balance: hold path to %s, %.2f ps to %.2f ps, %d cells to RVT%s" $endpoint $slack $after \
    [llength $swapped] [expr {$keep ? "" : ", undone"}]]
}
puts [format "balance: hold after, %d paths below zero, %d cells to RVT, %d paths undone, worst %.2f ps, setup %.2f ps" \
  [llength $hold_paths] $kept $undone [worst_ps min] [worst_ps max]]

# SETUP
# The ECO stage repairs setup with an 8 ps margin on the wires of the route stage and then
# routes every net again. The new wires can take more than that margin back: R12's ECO stage
# ended at -3.3 ps at SS on its own extraction. The cells of each path below the margin, from
# its start point on (the clock tree is left alone), take SLVT twins of the same footprint,
# which need no new wires. A path's swaps are undone if they take the worst hold slack at FF
# below the lower of its value before this pass and 1 ps.
set hold_floor [expr {min([worst_ps min], 1.0)}]
puts [format "balance: setup before, worst %.2f ps, hold %.2f ps" [worst_ps max] [worst_ps min]]
for {set pass 0} {$pass < 4} {incr pass} {
  set paths [lmap path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin] {path_cells $path_end}]
  if {![llength $paths]} break
  set kept 0
  set undone 0
  foreach names $paths {
    set swapped [swap_twins $names faster_twin]
    if {![llength $swapped]} continue
    if {[worst_ps min] < $hold_floor} {
      undo_twins $swapped
      incr undone
    } else {
      foreach entry $swapped { lappend swaps [[lindex $entry 0] getName] }
      incr kept [llength $swapped]
    }
  }
  puts [format "balance: setup pass %d, %d paths under %.1f ps, %d cells to SLVT, %d paths undone for hold, worst %.2f ps, hold %.2f ps" \
    $pass [llength $paths] $setup_margin $kept $undone [worst_ps max] [worst_ps min]]
  if {!$kept} break
}

# SLEW
# A net still within 5% of the limit gets an SLVT driver. Pins are read from the violator
# report, which lists each pin once with its slew.
proc slew_violators {limit_ps} {
  set_max_transition $limit_ps [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return $pins
}
set stuck {}
for {set pass 0} {$pass < 3} {incr pass} {
  set swapped 0
  set stuck {}
  foreach pin [slew_violators [expr {0.95 * 320}]] {
    lassign [net_driver [[sta::sta_to_db_pin [get_pins $pin]] getNet]] kind driver
    set twin [expr {$kind eq "pin" ? [faster_twin [$driver getInst]] : ""}]
    if {$twin eq ""} { lappend stuck $pin; continue }
    [$driver getInst] swapMaster $twin
    lappend swaps [[$driver getInst] getName]
    incr swapped
  }
  puts "balance: slew pass $pass, $swapped drivers to SLVT, [llength [lsort -unique $stuck]] pins left with no faster twin"
  if {!$swapped} break
}
if {[llength $stuck]} { puts "balance: left within 5% of the slew limit: [lrange [lsort -unique $stuck] 0 19]" }
set_max_transition 1e6 [current_design]

# CLEAN COPY
set clean [odb::dbDatabase_create]
odb::read_db $clean $source_db
set clean_block [[$clean getChip] getBlock]
set block [ord::get_db_block]
foreach name [lsort -unique $swaps] {
  set master [[[$block findInst $name] getMaster] getName]
  [$clean_block findInst $name] swapMaster [$clean findMaster $master]
}
odb::write_db $clean $target_db
puts "balance: [llength [lsort -unique $swaps]] swaps written to [file tail $target_db]"

# RESULT
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
