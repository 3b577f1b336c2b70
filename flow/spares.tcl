# SPARE CELLS
# Groups of spare gates and flops for metal-only changes, on a grid over the core and around
# the units that release 1.1 changed. Sourced by the 2.0 placement after the scan stitch, so the
# chains never take a spare flop. The base chooses the list and writes it to spares.txt; the
# refit reads the base's list (SPARE_LIST) and places the same names by the same rules, so that
# both revisions keep one logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

# One group: two scan flops and ten gates, all tied low by one tie cell of their own
set spare_kit {
  flop0 SDFHx1 flop1 SDFHx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
  aoi AOI22x1 oai OAI22x1 xor XOR2x2 inv0 INVx2 inv1 INVx2 buf BUFx2
}
set spare_columns 13
set spare_rows 7
set unit_groups {
  u_sequencer {-8 0} u_sequencer {8 0} u_sequencer {0 8}
  u_regs {-6 0} u_regs {6 0}
  u_step_in {-6 0} u_step_in {6 0}
  u_probe {-6 0} u_probe {6 0}
}
set cfg_reach 30.0
set cfg_min 4

# Centre of a unit's registers, in microns
proc unit_centre {unit} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match "${unit}.*" [$inst getName]]} continue
    if {![[$inst getMaster] isSequential]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    incr count
  }
  if {!$count} {
    error "spares: no registers in $unit"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc anchor_point {kind args} {
  switch -- $kind {
    grid {
      lassign $args u v
      return [list [expr {$::core_x0 + $u * $::core_w}] [expr {$::core_y0 + $v * $::core_h}]]
    }
    unit {
      lassign $args unit dx dy
      lassign [unit_centre $unit] x y
      return [list [expr {$x + $dx}] [expr {$y + $dy}]]
    }
  }
  error "spares: unknown anchor $kind"
}

# LIST
set spare_file $build_dir/spares.txt
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
  set groups {}
  set in [open $::env(SPARE_LIST)]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    switch -- [lindex $line 0] {
      group { dict set groups [lindex $line 1] [dict create anchor [lrange $line 2 end] cells {}] }
      cell  { dict with groups [lindex $line 1] { lappend cells [lrange $line 2 end] } }
      default { error "spares: unknown line in $::env(SPARE_LIST): $line" }
    }
  }
  close $in
  file copy -force $::env(SPARE_LIST) $spare_file
  puts "spares: list of $::env(SPARE_LIST)"
} else {
  set anchors {}
  for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
      lappend anchors [list grid [format %.5f [expr {($column + 0.5) / $spare_columns}]] \
        [format %.5f [expr {($row + 0.5) / $spare_rows}]]]
    }
  }
  foreach {unit offset} $unit_groups {
    lappend anchors [list unit $unit {*}$offset]
  }

  # The second flop of a group takes cfg_clk where the host's registers are near.
  set cfg_points {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[clock_port [$inst findITerm CLK]] ne "cfg_clk"} continue
    lassign [$inst getLocation] x y
    lappend cfg_points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }

  set groups {}
  set index 0
  foreach anchor $anchors {
    set group [format spare_g%03d $index]
    lassign [anchor_point {*}$anchor] x y
    set near 0
    foreach point $cfg_points {
      if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $cfg_reach} { incr near }
    }
    set cells {}
    foreach {role cell} $spare_kit {
      set clock -
      if {$role eq "flop0"} { set clock core_clk }
      if {$role eq "flop1"} { set clock [expr {$near >= $cfg_min ? "cfg_clk" : "core_clk"}] }
      lappend cells [list ${group}_$role ${cell}_ASAP7_75t_L $clock]
    }
    dict set groups $group [dict create anchor $anchor cells $cells]
    incr index
  }

  set out [open $spare_file w]
  puts $out "# Spare cell list, written by flow/spares.tcl from the base's placement. Columns: group NAME ANCHOR, cell GROUP NAME MASTER CLOCK."
  dict for {group entry} $groups {
    puts $out "group $group [dict get $entry anchor]"
    foreach cell [dict get $entry cells] {
      puts $out "cell $group $cell"
    }
  }
  close $out
}

# FREE SPOTS
# A group takes two rows, about 3.5 um wide, so that it fits the 11 um channels between the
# north macro columns, whose address and write data registers would be out of reach of any
# group beside the channel. It stays clear of the macro halos, the pass-through columns and
# other groups.
set keepout 2.0
set blocked [halo_boxes $block $keepout]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set row_height [expr {[[lindex [$block getRows] 0] getSite] eq "NULL" ? 0.27 : [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_orient {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
}

proc spot_free {x0 y0 x1 y1} {
  if {$x0 < $::core_x0 + 1.0 || $y0 < $::core_y0 + 1.0 ||
      $x1 > $::core_x0 + $::core_w - 1.0 || $y1 > $::core_y0 + $::core_h - 1.0} {
    return 0
  }
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
  }
  return 1
}

set search {}
for {set dy -150} {$dy <= 150} {incr dy} {
  for {set dx -40} {$dx <= 40} {incr dx} {
    lappend search [list [expr {hypot($dx, $dy * $row_height)}] $dx $dy]
  }
}
set search [lsort -real -index 0 $search]

# PLACEMENT AND CONNECTIONS
set clock_nets {}
foreach port {core_clk cfg_clk} {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "spares: port $port has no net"
  }
  dict set clock_nets $port $net
}
set upper_row {flop1 nand1 nor1 oai inv1 buf}
set flops {core_clk 0 cfg_clk 0}
set moved 0.0
set cell_count 0
set untouched {}
dict for {group entry} $groups {
  set masters [list [list ${group}_tie [lindex $tie_low 0] -]]
  lappend masters {*}[dict get $entry cells]
  set halves {{} {}}
  set widths {0.0 0.0}
  foreach cell $masters {
    set master [[ord::get_db] findMaster [lindex $cell 1]]
    if {$master eq "NULL"} {
      error "spares: no cell [lindex $cell 1]"
    }
    set role [string range [lindex $cell 0] [string length ${group}_] end]
    set half [expr {$role in $upper_row}]
    lset halves $half [concat [lindex $halves $half] [list $cell]]
    lset widths $half [expr {[lindex $widths $half] + [$master getWidth] / double($dbu)}]
  }
  set width [tcl::mathfunc::max {*}$widths]
  lassign [anchor_point {*}[dict get $entry anchor]] x y
  set row_y0 [expr {round(($y - $core_y0) / $row_height) * $row_height + $core_y0}]
  set site_x0 [expr {round(($x - $width / 2 - $core_x0) / $site_width) * $site_width + $core_x0}]
  set found 0
  foreach step $search {
    lassign $step distance dx dy
    set x0 [expr {$site_x0 + $dx * 1.08}]
    set y0 [expr {$row_y0 + $dy * $row_height}]
    if {[spot_free [expr {$x0 - 1.0}] $y0 [expr {$x0 + $width + 1.0}] [expr {$y0 + 2 * $row_height}]]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "spares: no free spot for $group near $x $y"
  }
  set moved [expr {max($moved, hypot($x0 + $width / 2 - $x, $y0 + $row_height - $y))}]
  lappend blocked [list [expr {$x0 - 1.0}] [expr {$y0 - $row_height}] [expr {$x0 + $width + 1.0}] [expr {$y0 + 3 * $row_height}]]

  set tie_net [odb::dbNet_create $block ${group}_lo]
  set placed {}
  foreach half {0 1} {
    set y_dbu [expr {round(($y0 + $half * $row_height) * $dbu)}]
    set orient [expr {[dict exists $row_orient $y_dbu] ? [dict get $row_orient $y_dbu] : "R0"}]
    set x_dbu [expr {round($x0 * $dbu)}]
    foreach cell [lindex $halves $half] {
      lappend placed [list {*}$cell $x_dbu $y_dbu $orient]
      incr x_dbu [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
    }
  }
  foreach cell $placed {
    lassign $cell name master_name clock x_dbu y_dbu orient
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect [dict get $clock_nets $clock]
        dict incr flops $clock
      } else {
        $iterm connect $tie_net
      }
    }
    if {$name eq "${group}_tie"} {
      [$inst findITerm [lindex $tie_low 1]] connect $tie_net
    } else {
      incr cell_count
    }
    if {![string match SDF* $master_name]} {
      lappend untouched $inst
    }
  }
  lappend untouched $tie_net
}

# The database refuses to connect a dont_touch cell, so the supply pins come first.
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}
puts [format "spares: %d groups, %d cells, %d core_clk and %d cfg_clk flops, %d ties, largest shift to a free spot %.1f um" \
  [dict size $groups] $cell_count [dict get $flops core_clk] [dict get $flops cfg_clk] [dict size $groups] $moved]
