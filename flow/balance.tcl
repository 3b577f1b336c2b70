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

proc faster_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} { return "" }
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} { return "" }
  return $master
}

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

# SETUP
# The ECO stage repairs setup with an 8 ps margin on the wires of the route stage and then
# routes every net again. The new wires can take more than that margin back: R12's ECO stage
# ended at -3.3 ps at SS on its own extraction. The cells of each path below the margin, from
# its start point on (the clock tree is left alone), take SLVT twins of the same footprint,
# which need no new wires. A path's swaps are undone if they take the worst hold slack at FF
# below the lower of its value before this pass and 1 ps.
set setup_margin 2.0
proc worst_ps {delay} { return [expr {1e12 * [sta::worst_slack_cmd $delay]}] }
# A path end is freed when a swap changes the timing graph, so the cells of every path are
# collected, by name, before the first swap.
proc path_cells {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set cells {}
  set on_data 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_full_name $pin] eq $start} { set on_data 1 }
    if {!$on_data} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell]} { lappend cells [[sta::sta_to_db_inst $cell] getName] }
  }
  return [lsort -unique $cells]
}
set block [ord::get_db_block]
set hold_floor [expr {min([worst_ps min], 1.0)}]
puts [format "balance: setup before, worst %.2f ps, hold %.2f ps" [worst_ps max] [worst_ps min]]
for {set pass 0} {$pass < 4} {incr pass} {
  set paths [lmap path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin] {path_cells $path_end}]
  if {![llength $paths]} break
  set kept 0
  set undone 0
  foreach names $paths {
    set swapped {}
    foreach name $names {
      set inst [$block findInst $name]
      set twin [faster_twin $inst]
      if {$twin eq ""} continue
      lappend swapped [list $inst [$inst getMaster]]
      $inst swapMaster $twin
    }
    if {![llength $swapped]} continue
    if {[worst_ps min] < $hold_floor} {
      foreach entry $swapped { lassign $entry inst master; $inst swapMaster $master }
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
