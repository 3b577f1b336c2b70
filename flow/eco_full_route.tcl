source [file join [file dirname [info script]] setup.tcl]

# FULL ROUTE
# The fallback of the ECO's routing (ECO_ROUTE=full in eco_overrun.sh): every signal net of the
# edited database is routed again with the route stage's settings, as release 1.0's ECO stage
# does, instead of the changed nets alone. Cells, fill and supply wires stay as the edit left
# them. The nets_rerouted goal then counts every signal net.
set_thread_count $route_threads
read_db $build_dir/5_eco_edit.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco_full_route: wires of $destroyed nets removed"
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
set congestion_report $report_dir/eco_full_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "eco_full_route: global routing left overflow, see $congestion_report"
}
detailed_route -output_drc $report_dir/eco_full_route_drc.rpt -droute_end_iter 64 -verbose 1
if {[detailed_route_num_drvs]} {
  error "eco_full_route: detailed routing ended with [detailed_route_num_drvs] violations"
}
global_connect
check_placement
write_db $build_dir/5_eco.odb
