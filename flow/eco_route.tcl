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

# NEW CELLS
# A new cell stands where fill was, and a 1.0 wire may cross it on M1 or M2, the layers of the
# cells' own metal (a scan flop has M2 inside). Such a wire would short the cell, and the router
# does not report two fixed shapes that touch (R15: 32 shorts at sign-off), so every net with
# metal over a new cell on a layer that the cell uses is routed again rather than held. The new
# cells are kept row by row.
proc master_layers {master} {
  set layers {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 }
  }
  return [dict keys $layers]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
set master_layers {}
set file [open $build_dir/eco_new_cells.txt]
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![dict exists $master_layers [$master getName]]} { dict set master_layers [$master getName] [master_layers $master] }
  set box [$inst getBBox]
  dict lappend rows [expr {[$box yMin] / $row_height}] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $master_layers [$master getName]]]
}
close $file

# Whether a box on a layer lies over a new cell that has metal of that layer
proc over_new_cell {layer x0 y0 x1 y1} {
  for {set row [expr {$y0 / $::row_height}]} {$row <= ($y1 - 1) / $::row_height} {incr row} {
    if {![dict exists $::rows $row]} continue
    foreach cell [dict get $::rows $row] {
      lassign $cell cx0 cy0 cx1 cy1 layers
      if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0 && $layer in $layers} { return 1 }
    }
  }
  return 0
}

# The shapes of a wire: segments and vias from its paths, and the router's patches, which the
# paths leave out, from its opcodes. Each is a layer or via, and a box or a via's origin.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        lappend shapes [list via [expr {$via ne "NULL" ? $via : [$shape getVia]}] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {0 0}
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode == 4 || $opcode == 5} { set point [lrange [$decoder getPoint] 0 1] }
    if {$opcode == 8} {
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx0 dy0 dx1 dy1
      lassign $point x y
      lappend shapes [list box [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }
  return $shapes
}

proc crosses_new_cell {shapes} {
  foreach shape $shapes {
    lassign $shape kind object
    if {$kind eq "box"} {
      lassign $shape - layer x0 y0 x1 y1
      if {[$layer getName] in {M1 M2} && [over_new_cell [$layer getName] $x0 $y0 $x1 $y1]} { return 1 }
      continue
    }
    lassign $shape - via x y
    foreach via_box [$via getBoxes] {
      set layer [$via_box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {M1 V1 M2}} continue
      set x0 [expr {$x + [$via_box xMin]}]
      set y0 [expr {$y + [$via_box yMin]}]
      set x1 [expr {$x + [$via_box xMax]}]
      set y1 [expr {$y + [$via_box yMax]}]
      if {[over_new_cell [$layer getName] $x0 $y0 $x1 $y1]} { return 1 }
    }
  }
  return 0
}

# HELD NETS
# A held net keeps every shape of its wire as special wiring, the router's patches included:
# without them (R15) new wires came within the spacing of a patch, and sign-off's DRC found
# 106 markers that the router had not seen. A released net still has its 1.0 wires in the
# DEF, and loses them here.
set held 0
set boxes 0
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[dict exists $changed [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    continue
  }
  set wire [$net getWire]
  set shapes [wire_shapes $wire]
  if {[crosses_new_cell $shapes]} {
    dict set changed [$net getName] 1
    lappend crossing [$net getName]
    odb::dbWire_destroy $wire
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape - layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] { $iterm setSpecial }
  incr held
}
if {[llength $crossing]} {
  set file [open $build_dir/eco_released_nets.txt a]
  foreach name $crossing { puts $file $name }
  close $file
}
puts "eco_route: [llength $crossing] nets with metal over a new cell released"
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
