source [file join [file dirname [info script]] setup.tcl]

# SESSION
# The ECO stage runs on the routed database. Setup is read at SS and hold at FF, on
# parasitics extracted from the routed wires, and the edits are routed incrementally.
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

# EDITS
# Tie cells: synthesis keeps a constant carry into each multiply-add's product adder, and one
# tie-low cell drove 120 pins there (0.43 ns of slew at SS in R08), so each load gets its own.
# Slew and capacitance keep a margin for what this extraction and sign-off's may differ by.
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 8 -repair_tns 100
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set_dont_use $delay_cells

# LEGALIZATION
# Unchanged cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# ROUTES
# Incremental routing of the edits on this database routed every net again over its old wires
# (R08 trial: 1,350,079 violations in the first iteration), so the signal wires are removed
# and the design is routed again with the route stage's settings. Supply nets keep their wires.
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

# ROUTE AND FILL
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

write_db $target_db

# RESULT
# The routed edits are extracted again, as in the first step.
extract_routed
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
