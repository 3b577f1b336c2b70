source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]

# SESSION
# A scratch session from the current ECO database's DEF: the edited database before the first
# splice, the spliced one after it (eco_splice.tcl). Every net that this round does not route is
# held as special wiring, shape by shape, so that the router sees its wires as fixed metal and
# routes only this round's nets (eco_round_nets.txt). Only this session's routes of those nets
# are kept. The session is read from the DEF, because nets of a database read from .odb crashed
# the router once made special.
set_thread_count $route_threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/5_eco_current.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
# This round's nets. The first round routes the changed nets; a later round routes the nets
# that the check after the last splice named, and the held nets that a round released. Nets
# routed in an earlier round keep their routes, held like the 1.0 nets.
set round_nets [read_names $build_dir/eco_round_nets.txt]
# Every net that the ECO has routed or will route: the changed nets and the released ones
set routed [dict merge [read_names $build_dir/eco_changed_nets.txt] [read_names $build_dir/eco_released_nets.txt]]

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
# The list may be empty (release 2.0's ECO rounds add no cell).
if {![file exists $build_dir/eco_new_cells.txt]} { error "eco_route: no list of new cells" }
foreach name [dict keys [read_names $build_dir/eco_new_cells.txt]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_route: new cell $name is not in the database" }
  set master [$inst getMaster]
  if {![dict exists $master_layers [$master getName]]} { dict set master_layers [$master getName] [master_layers $master] }
  set box [$inst getBBox]
  dict lappend rows [expr {[$box yMin] / $row_height}] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $master_layers [$master getName]]]
}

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
# 106 markers that the router had not seen. A net that this round routes loses its wires here.
# A 1.0 net with metal over a new cell is released (above); a net that the ECO routed was routed
# with the new cells in place.
set held 0
set boxes 0
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[dict exists $round_nets [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    continue
  }
  set wire [$net getWire]
  set shapes [wire_shapes $wire]
  if {![dict exists $routed [$net getName]] && [crosses_new_cell $shapes]} {
    dict set round_nets [$net getName] 1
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
add_names $build_dir/eco_released_nets.txt $crossing
add_names $build_dir/eco_round_nets.txt $crossing
puts "eco_route: [llength $crossing] nets with metal over a new cell released"
puts "eco_route: $held nets held as $boxes special shapes, [dict size $round_nets] nets to route"

# KEEP-OUTS
# Each marker that the check after an earlier round's splice found at a routed net becomes an
# obstruction on its layer (eco_keepouts.txt, rectangles in microns, made by eco_splice.tcl), so
# that the router keeps its ordinary spacing from the held corner or line end that it cannot
# judge. The obstructions live in this session only.
set keepout_count 0
if {[file exists $build_dir/eco_keepouts.txt]} {
  set dbu [$tech getDbUnitsPerMicron]
  set file [open $build_dir/eco_keepouts.txt]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "eco_route: keep-out on unknown layer $layer_name" }
    odb::dbObstruction_create $block $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    incr keepout_count
  }
  close $file
}
puts "eco_route: $keepout_count keep-outs from earlier checks"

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
  # The held nets that the violations name join this round's list, and so do the held nets
  # with metal within 0.2 um of a violation on its layer or the next ones: a violation with a
  # power net alone (R16: shorts with a supply via on M3) names no net that could give way.
  # (A window of 0.5 um on every layer took in about 60 nets a violation.) Keep-outs in those
  # windows go, since the nets around them are routed again. The next round routes the list
  # again from the same database. A named 1.0 net is released.
  set named {}
  set windows {}
  set margin [expr {round(0.2 * [$tech getDbUnitsPerMicron])}]
  set dbu [$tech getDbUnitsPerMicron]
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $round_nets $name]} { dict set named $name 1 }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line - x0 y0 x1 y1 layer_name]} {
      set level [[$tech findLayer $layer_name] getRoutingLevel]
      if {$level == 0} { set level [[[$tech findLayer $layer_name] getUpperLayer] getRoutingLevel] }
      lappend windows [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
        [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}] $level]
    }
  }
  close $file
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $round_nets [$net getName]]} continue
    set near 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
        } else {
          set levels [list [[$sbox getTechLayer] getRoutingLevel]]
        }
        foreach window $windows {
          lassign $window wx0 wy0 wx1 wy1 level
          if {[$sbox xMax] < $wx0 || [$sbox xMin] > $wx1 || [$sbox yMax] < $wy0 || [$sbox yMin] > $wy1} continue
          foreach shape_level $levels {
            if {abs($shape_level - $level) <= 1} { set near 1 }
          }
          if {$near} break
        }
        if {$near} break
      }
      if {$near} break
    }
    if {$near} { dict set named [$net getName] 1 }
  }
  add_names $build_dir/eco_round_nets.txt [dict keys $named]
  set new_released {}
  foreach name [dict keys $named] {
    if {![dict exists $routed $name]} { lappend new_released $name }
  }
  add_names $build_dir/eco_released_nets.txt $new_released
  set kept {}
  set dropped 0
  if {[file exists $build_dir/eco_keepouts.txt]} {
    set file [open $build_dir/eco_keepouts.txt]
    foreach line [split [string trim [read $file]] \n] {
      if {$line eq ""} continue
      lassign $line - kx0 ky0 kx1 ky1
      set inside 0
      foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1 -
        if {round($kx1 * $dbu) >= $wx0 && round($kx0 * $dbu) <= $wx1 && round($ky1 * $dbu) >= $wy0 && round($ky0 * $dbu) <= $wy1} { set inside 1 }
      }
      if {$inside} { incr dropped } else { lappend kept $line }
    }
    close $file
    set file [open $build_dir/eco_keepouts.txt w]
    foreach line $kept { puts $file $line }
    close $file
  }
  puts "eco_route: $violations violations after $iterations iterations, [dict size $named] held nets added to the round, $dropped keep-outs dropped"
  if {![dict size $named]} { error "eco_route: no held net near the violations, see $drc_report" }
  exit 2
}
write_db $build_dir/5_eco_routes.odb
