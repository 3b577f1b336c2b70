source [file join [file dirname [info script]] setup.tcl]

# One corner a session, on the routed database and its extracted parasitics
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root_dir/constraints/func.sdc"}]
set arcs [expr {[info exists ::env(PRESET_CLEAR_ARCS)] ? $::env(PRESET_CLEAR_ARCS) : 1}]

proc fail {reason} {
  puts [format "%-4s reset_outputs FAIL %s" $::corner $reason]
  exit 1
}

# INPUTS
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

# BOUNDS
# A reset port's fall must reach each handshake output of its domain within one period of that
# domain's clock, less the output delay that the port's budget leaves to the receiver. A max
# delay of one period to a port with an output delay gives exactly that required time. The
# path runs through a synchronizer's asynchronous set arc, which OpenSTA times only with preset
# and clear arcs enabled.
set sta_preset_clear_arcs_enabled $arcs
set domains {
  core_rst_n core_clk {step_in_ready probe_valid}
  core_rst_n cfg_clk  {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid irq}
  fab_rst_n  fab_clk  {pt_out_ctrl[*]}
}
foreach {reset clock outputs} $domains {
  set period [get_property [get_clocks $clock] period]
  set_max_delay $period -ignore_clock_latency -from [get_ports $reset] -to [get_ports $outputs]
}

# PATHS
# Every output must have a timed path from its reset. A missing one fails, since it means the
# arcs were not traced.
set failures 0
set count 0
set worst ""
foreach {reset clock outputs} $domains {
  foreach port [get_ports $outputs] {
    set name [get_full_name $port]
    set ends [find_timing_paths -from [get_ports $reset] -to $port -path_delay max]
    if {[llength $ends] != 1} {
      puts [format "%-4s reset_outputs FAIL %s to %s: no timed path" $corner $reset $name]
      incr failures
      continue
    }
    set end [lindex $ends 0]
    set arrival [expr {1e12 * [$end data_arrival_time]}]
    set required [expr {1e12 * [$end data_required_time]}]
    set slack [expr {$required - $arrival}]
    incr count
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $reset $name $arrival $required]
    }
    if {$slack < 0} {
      puts [format "%-4s reset_outputs FAIL %s to %s: %.1f ps against %.1f ps" $corner $reset $name $arrival $required]
      incr failures
    }
  }
}

if {$count == 0} { fail "no path timed" }
lassign $worst slack reset name arrival required
set result [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts [format "%-4s reset_outputs %s %d paths, %d over their bound; worst %s to %s %.1f ps against %.1f ps, slack %+.1f ps" \
  $corner $result $count $failures $reset $name $arrival $required $slack]
exit [expr {$result ne "PASS"}]
