source [file join [file dirname [info script]] setup.tcl]

# One corner a session, as sign-off reads them. Parasitics are the extracted ones where a
# SPEF is given, else estimated from placement.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/4_cts.odb"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root_dir/constraints/func.sdc"}]
set stage [file rootname [file tail $database]]

set_thread_count $threads
read_corner $corner
read_db $database
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] { set_propagated_clock $clock }
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# SINK ARRIVALS
# The arrival of a register is midway between its early and late arrival at its active
# edge, as the port budgets take it. Macros are left out of the means, as there.
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set times {}
dict for {clock pins} $arrivals {
  dict for {pin corners} $pins {
    dict lappend times $clock [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $sorted 0] [lindex $sorted end] $mean]
}

set report [open $report_dir/${stage}_clocks_$corner.txt w]
proc line {text} {
  puts $text
  puts $::report $text
}

# CLOCKS
line [format "%-4s %-9s %7s %9s %9s %9s %9s" $corner clock sinks "min ps" "max ps" "mean ps" "skew ps"]
foreach clock [lsort [dict keys $times]] {
  lassign [summary [dict get $times $clock]] count low high mean
  line [format "%-4s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $corner $clock $count $low $high $mean [expr {$high - $low}]]
}

# SINK SLEW
# Sign-off holds the clock pins to 60 ps at the typical corner.
dict for {clock pins} $arrivals {
  set worst 0.0
  set worst_pin ""
  dict for {pin corners} $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  line [format "%-4s %-9s largest clock pin slew %.1f ps (%s)" $corner $clock $worst $worst_pin]
}

# SYNCHRONOUS PAIR
if {[dict exists $times core_clk] && [dict exists $times cfg_clk]} {
  lassign [summary [dict get $times core_clk]] - core_low core_high core_mean
  lassign [summary [dict get $times cfg_clk]] - cfg_low cfg_high cfg_mean
  line [format "%-4s core_clk and cfg_clk: mean arrivals differ by %.1f ps, skew over both sets of sinks %.1f ps" \
    $corner [expr {$core_mean - $cfg_mean}] [expr {max($core_high, $cfg_high) - min($core_low, $cfg_low)}]]
}

# PORT REGISTERS
# Sign-off holds the registers on port paths to 5% of the period or 30 ps of their clock's mean.
set port_offsets {}
set inputs {}
set outputs {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {[regexp {^(scan_|core_rst_n|fab_rst_n)} [get_full_name $port]]} continue
  if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
}
set registers {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend registers [get_cells -of_objects [get_property $path endpoint]]
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend registers [get_cells -of_objects [get_property $path startpoint]]
}
foreach register [lsort -unique $registers] {
  foreach pin [get_pins -of_objects $register -filter "is_register_clock"] {
    dict for {clock pins} $arrivals {
      if {[dict exists $pins $pin]} {
        dict set port_offsets $clock [get_full_name $pin] [expr {1e12 * [lindex [dict values [dict get $pins $pin]] 0]}]
      }
    }
  }
}
dict for {clock pins} $port_offsets {
  lassign [summary [dict get $times $clock]] - - - mean
  set worst 0.0
  set worst_pin ""
  dict for {pin arrival} $pins {
    if {abs($arrival - $mean) > abs($worst)} {
      set worst [expr {$arrival - $mean}]
      set worst_pin $pin
    }
  }
  line [format "%-4s %-9s %d port registers, farthest %+.1f ps from the mean (%s)" $corner $clock \
    [dict size $pins] $worst $worst_pin]
}

# SINK GROUPS
# A flop counts as gated when a clock gate stands anywhere between it and its port. The port
# register row overlaps the two flop rows.
set gated_nets {}
proc is_gated {net} {
  global gated_nets
  set name [$net getName]
  if {[dict exists $gated_nets $name]} { return [dict get $gated_nets $name] }
  set gated 0
  lassign [net_driver $net] kind driver
  if {$kind eq "pin"} {
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG*    { set gated 1 }
      BUF*    -
      INV*    { set gated [is_gated [[$inst findITerm A] getNet]] }
      default { error "clock net $name is driven by [[$inst getMaster] getName]" }
    }
  }
  dict set gated_nets $name $gated
  return $gated
}

set group_names {"ungated flops" "gated flops" "clock gates" "SRAMs" "port registers"}
set group_times {}
dict for {clock pins} $arrivals {
  dict for {pin corners} $pins {
    set group [expr {[is_gated [[sta::sta_to_db_pin $pin] getNet]] ? "gated flops" : "ungated flops"}]
    dict lappend group_times [list $clock $group] [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
}

# The timer counts neither gates nor macros as sinks of the tree. Their clock pins are read one
# by one, at the edge that they act on.
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
set sram_pins [get_pins -of_objects [get_cells -filter "is_memory"] -filter "is_register_clock"]
foreach {group pins} [list "clock gates" $gate_pins "SRAMs" $sram_pins] {
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set edge [expr {$group eq "SRAMs" ? [::clock_arrival::active_edge $vertex] : "rise"}]
    if {$edge eq ""} { error "no active edge at [get_full_name $pin]" }
    dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
      dict lappend group_times [list $clock $group] [expr {1e12 * [lindex [dict values $corners] 0]}]
    }
  }
}
dict for {clock pins} $port_offsets {
  dict set group_times [list $clock "port registers"] [dict values $pins]
}

line [format "%-4s %-9s %-15s %7s %9s %9s %9s %9s" $corner clock group sinks "min ps" "max ps" "mean ps" "skew ps"]
foreach clock [lsort [dict keys $arrivals]] {
  foreach group $group_names {
    if {![dict exists $group_times [list $clock $group]]} {
      line [format "%-4s %-9s %-15s %7d %9s %9s %9s %9s" $corner $clock $group 0 - - - -]
      continue
    }
    lassign [summary [dict get $group_times [list $clock $group]]] count low high mean
    line [format "%-4s %-9s %-15s %7d %9.1f %9.1f %9.1f %9.1f" $corner $clock $group $count $low $high $mean \
      [expr {$high - $low}]]
  }
}

# TOOL REPORTS
close $report
report_clock_skew -setup >> $report_dir/${stage}_clocks_$corner.txt
report_clock_skew -hold >> $report_dir/${stage}_clocks_$corner.txt
report_clock_latency >> $report_dir/${stage}_clocks_$corner.txt
