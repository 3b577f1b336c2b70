# Trial, not a flow stage: the third attempt at routing only the ECO stage's edits (R12 record,
# section "Incremental ECO routing"). It follows the tool notes' ECO sequence on a routed
# database, with the parasitics extracted in a session of their own (SPEF_FILE), because the
# flow's in-session extraction rewrites every wire. Guides of untouched nets are cleared, so
# that only the changed nets are routed. Run with SOURCE_DB, SPEF_FILE and OUT_DIR set; it
# writes nothing but its log and the router's marker report.
# The SPEF comes from the ECO stage's extraction procedure (extract_routed in flow/eco.tcl), run
# on SOURCE_DB in a session of its own and written with write_spef.
#
#   openroad -no_init -exit flow/trials/eco_incremental.tcl
source [file join [file dirname [info script]] .. setup.tcl]
set_thread_count $threads
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [cell_libs $corner] $macro_libs] { read_liberty -corner $corner $lib }
}
read_db $::env(SOURCE_DB)
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use *_ASAP7_75t_R]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
source $root_dir/constraints/func.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
foreach corner {SS FF} { read_spef -corner $corner $::env(SPEF_FILE) }
set block [ord::get_db_block]
puts "trial: before"; report_worst_slack -max; report_worst_slack -min
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}
remove_fillers
set before [cell_states]
puts "trial: [clock format [clock seconds]] start_incremental"
global_route -start_incremental
puts "trial: [clock format [clock seconds]] edits"
repair_design -slew_margin 20 -cap_margin 15
repair_timing -setup -setup_margin 8 -repair_tns 100
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set_dont_use $delay_cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED; lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
# nets whose pins changed or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
  }
}
set destroyed 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr destroyed }
}
puts "trial: [dict size $changed] changed nets, $destroyed wires destroyed"
puts "trial: [clock format [clock seconds]] end_incremental"
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/cong.rpt
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} continue
  $net clearGuides; incr cleared
}
puts "trial: guides cleared on $cleared untouched nets"
set guided 0; set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getGuides]]} { incr guided }
  if {[$net getWire] eq "NULL"} { incr unwired }
}
puts "trial: nets with guides $guided, signal nets without wires $unwired"
puts "trial: [clock format [clock seconds]] detailed_route"
set rc [catch {detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -droute_end_iter 64 -verbose 1} err]
puts "trial: [clock format [clock seconds]] detailed_route rc $rc $err violations [detailed_route_num_drvs]"
