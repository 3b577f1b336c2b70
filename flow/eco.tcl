source [file join [file dirname [info script]] setup.tcl]

# SESSION
# The ECO stage runs on the routed database. Setup is read at SS and hold at FF, on
# parasitics extracted from the routed wires, and the design is routed again after the edits.
set source_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "$build_dir/5_route.odb"}]
set target_db [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : "$build_dir/5_eco.odb"}]
set_thread_count $threads
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $source_db
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use *_ASAP7_75t_R]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
source $root_dir/constraints/func.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
set block [ord::get_db_block]

# EXTRACTION
# The kit's extraction rules serve both corners. The extractor takes via resistance from the
# technology's cut layers, which the LEF leaves at zero, so the platform's via values
# (setRC.tcl, in kilohms) are set on them first. Sign-off's parasitics showed 547 pins over
# the slew limit and -11.7 ps of setup at SS (R08) where the flow's estimates showed none.
proc extract_routed {} {
  set tech [ord::get_db_tech]
  set rc [open $::platform_dir/setRC.tcl]
  foreach line [split [read $rc] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
      [$tech findLayer $via] setResistance [expr {1000.0 * $kohms}]
    }
  }
  close $rc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef $::build_dir/eco_[pid].spef
  write_spef $spef
  foreach corner {SS FF} { read_spef -corner $corner $spef }
  file delete $spef
}
extract_routed
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# SNAPSHOT
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}
remove_fillers
set before [cell_states]

# CLOCK PAIR
# The tree stage balances core_clk against cfg_clk on estimated wires. cfg_clk's long nets
# (150 um from its port to the root, and 53 um behind a BUFx2 pad) came out about 30 ps faster
# once extracted, and core_clk about 9 ps (R09), so the pair is balanced again here on the
# routed clock wires, ahead of the repairs. New pads go on a net between two pads of the tree
# stage's chain above all cfg_clk registers. That net is a short stub, so little is lost when
# the split drops its extracted parasitics. Wire delay shrinks less than cell delay from SS to
# FF, so the chain that leaves the smaller of the two gaps is kept.
proc pair_gaps {} {
  lassign [::clock_arrival::measure core_clk] - - core
  lassign [::clock_arrival::measure cfg_clk] - - cfg
  return [lmap corner {SS FF} {expr {1e12 * ([dict get $core $corner] - [dict get $cfg $corner])}}]
}

proc gap_score {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}

# The first net below the cfg_clk port that a pad drives and whose one load is a pad
proc pad_stub {} {
  set net [[[ord::get_db_block] findBTerm cfg_clk] getNet]
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} { return "" }
    set load [[lindex $loads 0] getInst]
    lassign [net_driver $net] kind driver
    if {$kind eq "pin" && [string match clock_pad* [[$driver getInst] getName]]
        && [string match clock_pad* [$load getName]]} {
      return [list $net $load]
    }
    set net [[$load findITerm Y] getNet]
  }
  return ""
}

set pad_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set gaps [pair_gaps]
puts [format "eco: clock pair before, core_clk minus cfg_clk %.1f ps at SS, %.1f ps at FF" {*}$gaps]
set stub [pad_stub]
if {[tcl::mathfunc::min {*}$gaps] > 0 && $stub eq ""} {
  puts "eco: clock pair, no pad stub on cfg_clk, left as it is"
} elseif {[tcl::mathfunc::min {*}$gaps] > 0} {
  lassign $stub stub_net stub_load
  set stub_name [$stub_net getName]
  set dbu [$block getDbUnitsPerMicron]
  set location [lmap value [$stub_load getLocation] {expr {double($value) / $dbu}}]
  set best [list 0 "" [gap_score $gaps]]
  set pads {}
  for {set count 1} {$count <= 6} {incr count} {
    set inst [insert_buffer -net $stub_name -buffer_cell [lindex $pad_buffers 0] \
      -buffer_name clock_pair_pad -net_name clock_pair_net -location $location]
    lappend pads [get_full_name $inst]
    foreach cell $pad_buffers {
      foreach name $pads { replace_cell $name $cell }
      set score [gap_score [pair_gaps]]
      if {$score < [lindex $best 2]} { set best [list $count $cell $score] }
    }
  }
  lassign $best count cell score
  set extra [lrange $pads $count end]
  if {[llength $extra]} { remove_buffers {*}$extra }
  set pads [lrange $pads 0 [expr {$count - 1}]]
  foreach name $pads { replace_cell $name $cell }
  set gaps [pair_gaps]
  puts [format "eco: clock pair, %d pads of %s on %s, %.1f ps at SS, %.1f ps at FF" \
    $count $cell $stub_name {*}$gaps]
}

# EDITS
# Slew and capacitance keep a margin for the new wires of the edits, which are routed after
# this repair.
repair_design -slew_margin 20 -cap_margin 15
repair_timing -setup -setup_margin 8 -repair_tns 100
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set_dont_use $delay_cells

# LEGALIZATION
# Unchanged cells are locked, so only new and resized cells move.
proc legalize_edits {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize_edits $before

# ROUTES
# Incremental routing of the edits on this database routed every net again over its old wires
# (R08 trial: 1,350,079 violations in the first iteration), and with the guides of untouched
# nets cleared it stopped on a pin of an untouched net (DRT-1231). The signal wires are
# therefore removed and the design is routed again with the route stage's settings. Supply
# nets keep their wires.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
set congestion_report $report_dir/eco_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "eco: global routing left overflow, see $congestion_report"
}

# The new global routes detour some nets that the repair above sized on the old wires, which
# left 25 pins over the slew limit after R09's ECO stage. They are repaired once more on these
# routes, with the same margin, before detailed routing.
estimate_parasitics -global_routing
set before [cell_states]
file delete -force $report_dir/eco_congestion_repair.rpt
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 15
legalize_edits $before
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_repair.rpt
if {[file exists $report_dir/eco_congestion_repair.rpt] && [file size $report_dir/eco_congestion_repair.rpt] > 0} {
  error "eco: the repair on global routes left overflow, see $report_dir/eco_congestion_repair.rpt"
}

# ROUTE AND FILL
# Detailed routing alone takes the lock's thread count (ROUTE_THREADS).
set_thread_count $route_threads
detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
if {[detailed_route_num_drvs]} {
  error "eco: detailed routing ended with [detailed_route_num_drvs] violations"
}
set fill_cells {}
foreach flavour $flavours {
  set tag [string map {VT ""} $flavour]
  foreach size {10 6 4 2 1} { lappend fill_cells DECAPx${size}_ASAP7_75t_$tag }
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement

# The database is written ahead of the extraction, which rewrites every wire and drops the
# router's patches: R10's first ECO database lost 211,103 of them and failed sign-off's
# routing, DRC and LVS checks (30,630 M2 minimum-area markers).
write_db $target_db

# RESULT
extract_routed
puts "eco: after"
puts [format "eco: clock pair after routing, core_clk minus cfg_clk %.1f ps at SS, %.1f ps at FF" {*}[pair_gaps]]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
