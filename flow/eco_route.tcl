source [file join [file dirname [info script]] setup.tcl]

# SESSION
# A scratch session from the edited DEF. Every net that the ECO did not touch is held as
# special wiring, shape by shape, so that the router sees its wires as fixed metal and routes
# only the changed nets. Only this session's routes of the changed nets are kept (eco_splice.tcl).
# The session is read from the DEF, because nets of a database read from .odb crashed the
# router once made special.
set_thread_count $route_threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/5_eco_edit.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
# The changed nets, and the untouched nets that an earlier round released because the new
# routes could not pass their wires
set changed {}
foreach list {eco_changed_nets.txt eco_released_nets.txt} {
  if {![file exists $build_dir/$list]} continue
  set file [open $build_dir/$list]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} { dict set changed $name 1 }
  }
  close $file
}

# HELD NETS
# A released net still has its 1.0 wires in the DEF, and loses them here.
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via ne "NULL"} {
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] { $iterm setSpecial }
  incr held
}
puts "eco_route: $held nets held as $boxes special shapes, [dict size $changed] nets to route"

# ROUTES
# The route stage's layer adjustments, so that the new wires keep to its spacing of tracks.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
set congestion_report $report_dir/eco_route_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "eco_route: global routing left overflow, see $congestion_report"
}
# A new cell sits where fill was, often under a 1.0 wire, and a held wire can leave its pins
# no way in. Such a round stops early and releases the held nets that its violations name,
# so that the next round routes them too.
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
set drc_report $report_dir/eco_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
set violations [detailed_route_num_drvs]
if {$violations} {
  set released {}
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $changed $name]} { dict set released $name 1 }
    }
  }
  close $file
  set file [open $build_dir/eco_released_nets.txt a]
  foreach name [dict keys $released] { puts $file $name }
  close $file
  puts "eco_route: $violations violations after $iterations iterations, [dict size $released] held nets released"
  exit 2
}
write_db $build_dir/5_eco_routes.odb
