source [file join [file dirname [info script]] setup.tcl]

# SESSION
# Setup is read at SS and hold at FF, as in the tree stage.
set_thread_count $threads
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/4_cts.odb
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use *_ASAP7_75t_R]
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $root_dir/constraints/func.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }

# ROUTING LAYERS
# Signals stay on M2 to M7 and the clock tree on M4 to M7. M1 carries only the cells' own
# pins and rails, and M8 and M9 the power straps.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# TIE CELLS
# Synthesis keeps a constant carry into each multiply-add's product adder, and one tie-low cell
# drove 120 pins there (0.43 ns of slew at SS, R08), so each load gets its own.
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}
detailed_placement

# GLOBAL ROUTE
# Routes are kept even with overflow, so that the report and the map show where it is. The
# stage stops before detailed routing if any overflow is left, which the router reports only
# by writing the congestion report.
set congestion_report $report_dir/5_congestion.rpt
file delete -force $congestion_report
pin_access
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

# OVERFLOW
# The congestion map is drawn from the database afterwards (congestion_map.tcl), from the
# routed database or from this one.
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  write_db $build_dir/5_grt_overflow.odb
  error "route: global routing left overflow, see $congestion_report, and draw the map from 5_grt_overflow.odb"
}

# REPAIR ON GLOBAL ROUTES
# Wires now follow their routes and layers, so timing is repaired once more. Cells that the
# repair adds or moves are routed again incrementally.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {slew cap fanout} -digits 1
# Slew and capacitance are repaired with a margin for what the extraction after detailed
# routing adds: four nets reached 370 ps at SS once the ECO stage had routed them again (R09), and nets
# over 150 um get repeaters whatever their slew.
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 20 -max_wire_length 150
repair_timing -setup -repair_tns 100
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repair.rpt
if {[file exists $report_dir/5_congestion_repair.rpt] && [file size $report_dir/5_congestion_repair.rpt] > 0} {
  error "route: the repair left overflow, see $report_dir/5_congestion_repair.rpt"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# DETAILED ROUTE
# ASAP7 has no antenna rules in its technology LEF, so there is nothing to repair.
# Detailed routing alone takes the lock's thread count (ROUTE_THREADS).
set_thread_count $route_threads
detailed_route \
  -output_drc $report_dir/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
# The ECO stage removes every signal wire after its repairs and routes again, and it fails on
# any violation. Violations left here only touch the parasitics that the ECO stage extracts, so
# they are reported and the stage goes on.
set violations [detailed_route_num_drvs]
puts "route: detailed routing ended with $violations violations"
if {$violations} {
  write_db $build_dir/5_route_violations.odb
}

# FILL
# Every row is filled. The filler takes the implant of its neighbours, so fill and decap cells
# are offered in every flavour that the design holds.
set fill_cells {}
foreach flavour $flavours {
  set tag [string map {VT ""} $flavour]
  foreach size {10 6 4 2 1} { lappend fill_cells DECAPx${size}_ASAP7_75t_$tag }
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/5_route.odb
