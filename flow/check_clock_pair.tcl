source [file join [file dirname [info script]] setup.tcl]

# One corner a session, on the routed database and its extracted parasitics
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root_dir/constraints/func.sdc"}]

proc fail {reason} {
  puts [format "%-4s clock_pair FAIL %s" $::corner $reason]
  exit 1
}

# INPUTS
# The check refuses to run without a SPEF, because placement estimates miss the routed pair by
# more than the limit.
if {$spef eq ""} { fail "no SPEF given" }
foreach file [list $database $spef $sdc_file] {
  if {![file exists $file]} { fail "missing $file" }
}

set_thread_count $threads
read_corner $corner
read_db $database
set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] { set_propagated_clock $clock }
read_spef $spef

# MEAN ARRIVALS
# Registers and arrivals are taken as in the clock report and the port budgets, midway between
# early and late at the active edge and without the macros.
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set means {}
foreach clock {core_clk cfg_clk} {
  if {![dict exists $arrivals $clock]} { fail "$clock reaches no register" }
  set total 0.0
  dict for {pin corners} [dict get $arrivals $clock] {
    set seconds [lindex [dict values $corners] 0]
    if {[dict size $corners] != 1 || ![string is double -strict $seconds]} {
      fail "unreadable arrival {$corners} at [get_full_name $pin]"
    }
    set total [expr {$total + $seconds}]
  }
  set count [dict size [dict get $arrivals $clock]]
  dict set means $clock [expr {1e12 * $total / $count}]
  dict set counts $clock $count
}

# PAIR
set pair_limit_ps 10.0
set difference [expr {[dict get $means core_clk] - [dict get $means cfg_clk]}]
set result [expr {abs($difference) <= $pair_limit_ps ? "PASS" : "FAIL"}]
puts [format "%-4s clock_pair %s core_clk %.1f ps over %d registers, cfg_clk %.1f ps over %d, difference %+.1f ps, limit %.1f ps" \
  $corner $result [dict get $means core_clk] [dict get $counts core_clk] \
  [dict get $means cfg_clk] [dict get $counts cfg_clk] $difference $pair_limit_ps]
exit [expr {$result ne "PASS"}]
