source [file join [file dirname [info script]] setup.tcl]

# SESSION
# The routed database of the ECO stage, with parasitics extracted as there. Every edit of this
# stage swaps a cell for its twin of the same footprint, so no wire changes. The extraction
# rewrites every wire and drops the router's patches, so the swaps are made on this session's
# copy to be timed, and written into a clean copy of the ECO stage's database at the end.
#
# Every swap is timed in both modes. Shift is timed in a second OpenROAD session of this script
# (BALANCE_MODE=shift), which reads this session's parasitics, repeats each swap and answers each
# request on one line of its standard output. Reading shift.sdc over func.sdc in one session would
# leave func's exceptions and referenced input delays in place, and a shift check after a whole
# pass could only undo that pass in bulk.
set mode [expr {[info exists ::env(BALANCE_MODE)] ? $::env(BALANCE_MODE) : "func"}]
set source_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "$build_dir/5_eco.odb"}]
set target_db [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : "$build_dir/5_balance.odb"}]
set shift_log $report_dir/5_balance_shift.log
if {$mode eq "shift"} {
  utl::redirectFileBegin $shift_log
}
set_thread_count $threads
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $source_db
source $platform_dir/setRC.tcl

# EXTRACTION
# Via resistance from the platform's values, which the technology LEF leaves at zero.
if {$mode eq "func"} {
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
} else {
  set spef $::env(BALANCE_SPEF)
}

# SHIFT SESSION
# The two sessions share THREADS.
if {$mode eq "func"} {
  set shift_threads [expr {max(1, $threads / 2)}]
  set shift [open |[list env BALANCE_MODE=shift BALANCE_SPEF=$spef THREADS=$shift_threads \
    openroad -no_init -exit [file normalize [info script]]] r+]
  fconfigure $shift -buffering line
  set_thread_count [expr {max(1, $threads - $shift_threads)}]
}

# CONSTRAINTS
# The SDC is read after the parasitics, as the sign-off reads it, because each port budget takes
# the register nearest the clock's mean arrival at that moment as its reference. Read before
# them, it gave the base's step inputs 0.33 ps of hold at FF where the sign-off read 4.7 ps (R14).
foreach corner {SS FF} { read_spef -corner $corner $spef }
set ::clock_tree_built 1
source $root_dir/constraints/$mode.sdc
# As in the flow's other shift reports, the scan flops' SE pins are held instead of the port, so
# that the gated registers stay timed.
if {$mode eq "shift"} {
  hold_scan_flops_in_shift
}
foreach clock [all_clocks] { set_propagated_clock $clock }

# SWAPS
# The twin of an LVT cell in another flavour (SL or R), with the same footprint
proc flavour_twin {inst tag} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name "_ASAP7_75t_$tag" twin]} { return "" }
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} { return "" }
  return $master
}
proc slower_twin {inst} { return [flavour_twin $inst R] }

# SLVT share, counted as flow/check_slvt.py counts it: fill, decap, taps and macros left out
set slvt_share_limit 0.28
set slvt_cells 0
set counted_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  incr counted_cells
  if {$tag eq "SL"} { incr slvt_cells }
}
set slvt_limit [expr {int($slvt_share_limit * $counted_cells)}]
proc faster_twin {inst} {
  if {$::slvt_cells >= $::slvt_limit} { return "" }
  return [flavour_twin $inst SL]
}

# Swaps made here that the shift session has not yet repeated
set pending {}
proc set_master {inst master {mirror 1}} {
  set old [[$inst getMaster] getName]
  incr ::slvt_cells [expr {[string match *_ASAP7_75t_SL [$master getName]] - [string match *_ASAP7_75t_SL $old]}]
  $inst swapMaster $master
  if {$mirror} { lappend ::pending [list [$inst getName] [$master getName]] }
}

# LIMITS
# At SS an RVT output transition is about a fifth above LVT's at the same load, and an SLVT input
# loads its driver more, while nets with no timed path pass every slack guard. A swap is therefore
# kept only where every net on the cell's pins stays 5% inside its slew and capacitance limits, or
# comes no closer to them than before the swap. Both corners are read, because some nets of the
# base have their largest slew at FF (306 ps against 278 ps at SS).
set limit_room 0.05
proc net_room {net} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -net $net
  set report [utl::redirectStringEnd]
  set room 1.0
  foreach line [split $report \n] {
    if {[regexp {^\S+\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+)} $line -> limit slack] && $limit > 0} {
      set room [expr {min($room, $slack / $limit)}]
    }
  }
  return $room
}
proc cell_rooms {inst} {
  set rooms {}
  foreach net [get_nets -quiet -of_objects [sta::find_instance [$inst getName]]] {
    dict set rooms [get_full_name $net] [net_room $net]
  }
  return $rooms
}
proc swap_within_limits {inst master {mirror 1}} {
  set before [cell_rooms $inst]
  set old [$inst getMaster]
  set_master $inst $master $mirror
  dict for {net room} [cell_rooms $inst] {
    if {$room < $::limit_room && $room < [dict get $before $net]} {
      set_master $inst $old $mirror
      return 0
    }
  }
  return 1
}
proc swap_named_within_limits {name master} {
  return [swap_within_limits [[ord::get_db_block] findInst $name] [[ord::get_db] findMaster $master] 0]
}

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
proc slow_paths {side target with_end} {
  return [lmap path_end [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $target] {list [get_full_name [get_property $path_end endpoint]] [path_cells $path_end $with_end]}]
}
# The endpoint is found again by name, a pin or an output port, since swaps free path ends.
proc endpoint_slack {name side} {
  set object [get_pins -quiet $name]
  if {![llength $object]} { set object [get_ports -quiet $name] }
  set slacks [lmap path_end [find_timing_paths -path_delay $side -to $object] {get_property $path_end slack}]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 1e30}]
}
proc session_figures {endpoint side} {
  set slack [expr {$endpoint eq "" ? "" : [endpoint_slack $endpoint $side]}]
  return [list $slack [worst_ps max] [worst_ps min]]
}

# Pins above the given slew, from the violator report, which lists each pin once
proc slew_violators {limit_ps} {
  set_max_transition $limit_ps [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set report [utl::redirectStringEnd]
  set_max_transition 1e6 [current_design]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return $pins
}

# SHIFT SESSION REQUESTS
# Each request carries the swaps made in the func session since the last one, and a command.
if {$mode eq "shift"} {
  utl::redirectFileEnd
  set block [ord::get_db_block]
  while {[gets stdin request] >= 0} {
    lassign $request swaps command
    set code [catch {
      foreach swap $swaps {
        lassign $swap name master
        set_master [$block findInst $name] [[ord::get_db] findMaster $master] 0
      }
      {*}$command
    } result]
    if {$code} { set result [string map {\n " "} $result] }
    puts "shift: [list $code $result]"
  }
  exit
}

proc shift_send {args} {
  puts $::shift [list $::pending $args]
  set ::pending {}
}
proc shift_receive {} {
  while {[gets $::shift line] >= 0} {
    if {![string match "shift: *" $line]} continue
    lassign [string range $line 7 end] code result
    if {$code} { error "shift session: $result" }
    return $result
  }
  error "the shift session ended, see $::shift_log"
}
proc shift_call {args} {
  shift_send {*}$args
  return [shift_receive]
}

# Both sessions at once: the endpoint's slack in the path's mode, and the worst setup and hold
# slack of each mode
proc measure {path_mode endpoint side} {
  shift_send session_figures [expr {$path_mode eq "shift" ? $endpoint : ""}] $side
  lassign [session_figures [expr {$path_mode eq "func" ? $endpoint : ""}] $side] func_slack func_max func_min
  lassign [shift_receive] shift_slack shift_max shift_min
  set figures [dict create func,max $func_max func,min $func_min shift,max $shift_max shift,min $shift_min]
  return [list [expr {$path_mode eq "func" ? $func_slack : $shift_slack}] $figures]
}
proc figures_text {figures} {
  return [format "func setup %.2f ps, hold %.2f ps, shift setup %.2f ps, hold %.2f ps" \
    {*}[lmap key {func,max func,min shift,max shift,min} {dict get $figures $key}]]
}

# Each named cell that has a twin takes it where the limits allow, in this session and then in
# the shift session. The cells and their old masters are returned, so that the swaps can be undone.
set refused 0
proc swap_path {names twin_proc} {
  set swapped {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    set twin [$twin_proc $inst]
    if {$twin eq ""} continue
    set master [$inst getMaster]
    if {![swap_within_limits $inst $twin 0]} {
      incr ::refused
      continue
    }
    if {![shift_call swap_named_within_limits $name [$twin getName]]} {
      set_master $inst $master 0
      incr ::refused
      continue
    }
    lappend swapped [list $inst $master]
  }
  return $swapped
}
proc undo_path {swapped} {
  foreach entry $swapped { lassign $entry inst master; set_master $inst $master }
}

# START
lassign [measure func "" max] - worst
file delete $spef
puts "balance: before, [figures_text $worst]"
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
set pair_kept 0
foreach level [tree_levels $late] {
  set swapped [swap_path [lmap inst $level {$inst getName}] faster_twin]
  if {[llength $swapped]} {
    set trial [pair_gaps]
    if {[gap_score $trial] < [gap_score $gaps]} {
      set gaps $trial
      incr pair_kept [llength $swapped]
      foreach entry $swapped { lappend swaps [[lindex $entry 0] getName] }
      puts [format "balance: %s level %d, %d cells to SLVT, %.1f ps at SS, %.1f ps at FF" \
        $late $depth [llength $swapped] {*}$gaps]
    } else {
      undo_path $swapped
    }
  }
  incr depth
}
puts [format "balance: after, %d cells of %s to SLVT, core_clk minus cfg_clk %.1f ps at SS, %.1f ps at FF" \
  $pair_kept $late {*}$gaps]
lassign [measure func "" max] - worst
puts "balance: after the clock pair, [figures_text $worst]"

# TARGETS
# Release 2.0 needs setup of +10 ps at SS and hold of +5 ps at FF in both modes, and the targets
# sit a guard above them because this session's extraction is not the sign-off's.
set guard 2.0
set setup_target [expr {10.0 + $guard}]
set hold_target [expr {5.0 + $guard}]
set targets [dict create max $setup_target min $hold_target]

# Each worst slack, func and shift, setup and hold, may fall only to the lower of its value before
# the swap and its target, so that no swap gives back what the start database or an earlier swap
# had. The floors are this session's own readings, never a sign-off figure.
proc within_floors {figures} {
  dict for {key value} $figures {
    set side [lindex [split $key ,] 1]
    if {$value < min([dict get $::worst $key], [dict get $::targets $side])} { return 0 }
  }
  return 1
}

# The cells of each path below the target in either mode, from its start point on, take twins
# of the same footprint, which need no new wires. A path's swaps are kept if they raise its slack
# and every worst slack stays within its floor. An endpoint whose swaps were undone is not tried
# again.
set given_up {}
proc repair_paths {side twin_proc with_end flavour} {
  set target [dict get $::targets $side]
  set label [dict get {max setup min hold} $side]
  set total 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set func_paths [slow_paths $side $target $with_end]
    set shift_paths [shift_call slow_paths $side $target $with_end]
    set paths [concat [lmap entry $func_paths {linsert $entry 0 func}] [lmap entry $shift_paths {linsert $entry 0 shift}]]
    if {![llength $paths]} break
    set kept 0
    set undone 0
    foreach entry $paths {
      lassign $entry path_mode endpoint names
      if {[dict exists $::given_up $path_mode,$endpoint]} continue
      if {$path_mode eq "func"} {
        set slack [endpoint_slack $endpoint $side]
      } else {
        set slack [shift_call endpoint_slack $endpoint $side]
      }
      if {$slack >= $target} continue
      set swapped [swap_path $names $twin_proc]
      if {![llength $swapped]} {
        dict set ::given_up $path_mode,$endpoint 1
        continue
      }
      lassign [measure $path_mode $endpoint $side] after figures
      set keep [expr {$after > $slack && [within_floors $figures]}]
      if {$keep} {
        set ::worst $figures
        foreach item $swapped { lappend ::swaps [[lindex $item 0] getName] }
        incr kept [llength $swapped]
      } else {
        undo_path $swapped
        dict set ::given_up $path_mode,$endpoint 1
        incr undone
      }
      if {$side eq "min"} {
        puts [format "balance: %s path to %s in %s, %.2f ps to %.2f ps, %d cells to %s%s" $label $endpoint $path_mode \
          $slack $after [llength $swapped] $flavour [expr {$keep ? "" : ", undone"}]]
      }
    }
    puts [format "balance: %s pass %d, %d func and %d shift paths under %.1f ps, %d cells to %s, %d paths undone, %s" \
      $label $pass [llength $func_paths] [llength $shift_paths] $target $kept $flavour $undone [figures_text $::worst]]
    incr total $kept
    if {!$kept} break
  }
  return $total
}

# HOLD
# The ECO stage repairs hold with a margin on the wires of the route stage and then routes every
# net again, which moves clock and data wires alike. R13N's refit came out of it at -6.0 ps at FF
# on three scan inputs of lane 3 fed straight from flops of lane 2's multiply-add, 55 um away
# with no cell between. The capturing register is left alone, and on such a scan hop the
# launching flop is the only cell.
set hold_kept [repair_paths min slower_twin 0 RVT]

# SETUP
# The ECO stage's reroute can take more than its repair margin back: R12's ECO stage ended at
# -3.3 ps at SS on its own extraction. The clock tree is left alone.
set setup_kept [repair_paths max faster_twin 1 SLVT]

# SLEW
# A net still within 5% of the limit in either mode gets an SLVT driver, kept where every worst
# slack stays within its floor.
set slew_kept 0
for {set pass 0} {$pass < 3} {incr pass} {
  set pins [lsort -unique [concat [slew_violators [expr {0.95 * 320}]] [shift_call slew_violators [expr {0.95 * 320}]]]]
  set swapped 0
  set stuck {}
  set tried {}
  foreach pin $pins {
    lassign [net_driver [[sta::sta_to_db_pin [get_pins $pin]] getNet]] kind driver
    if {$kind ne "pin"} { lappend stuck $pin; continue }
    set name [[$driver getInst] getName]
    if {![dict exists $tried $name]} {
      set entry [swap_path [list $name] faster_twin]
      set kept 0
      if {[llength $entry]} {
        lassign [measure func "" max] - figures
        if {[within_floors $figures]} {
          set worst $figures
          set kept 1
          lappend swaps $name
          incr swapped
        } else {
          undo_path $entry
        }
      }
      dict set tried $name $kept
    }
    if {![dict get $tried $name]} { lappend stuck $pin }
  }
  incr slew_kept $swapped
  puts "balance: slew pass $pass, $swapped drivers to SLVT, [llength [lsort -unique $stuck]] pins left"
  if {!$swapped} break
}
if {[llength $stuck]} { puts "balance: left within 5% of the slew limit: [lrange [lsort -unique $stuck] 0 19]" }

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
lassign [measure func "" max] - worst
puts "balance: after, [figures_text $worst]"
puts [format "balance: after, %d clock pair cells to SLVT, %d hold cells to RVT, %d setup cells to SLVT, %d slew drivers to SLVT, %d swaps refused at the limits" \
  $pair_kept $hold_kept $setup_kept $slew_kept $refused]
puts [format "balance: after, SLVT share %.1f%% of %d cells, limit %.0f%%" \
  [expr {100.0 * $slvt_cells / $counted_cells}] $counted_cells [expr {100 * $slvt_share_limit}]]
puts [format "balance: after, core_clk minus cfg_clk %.1f ps at SS, %.1f ps at FF" {*}[pair_gaps]]
close $shift
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
