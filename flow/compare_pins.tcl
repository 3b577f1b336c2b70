# The refit's outline comes from the setup, and the base's is the same with the strip added.
set ::env(REVISION) north
source [file join [file dirname [info script]] setup.tcl]
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# DATABASES
foreach {revision variable} {base BASE_DB refit REFIT_DB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL $revision database missing ([expr {[info exists ::env($variable)] ? $::env($variable) : "$variable not set"}])"
    exit 1
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $::env($variable)} message]} {
    puts "FAIL $revision database unreadable: $message"
    exit 1
  }
  dict set blocks $revision [[$database getChip] getBlock]
}
set table_file [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "$report_dir/pin_comparison.rst"}]
set dbu [[dict get $blocks base] getDbUnitsPerMicron]

# OUTLINES
# Both dies are the fixed boxes of the setup, to the database unit.
set shift [expr {round($north_strip * $dbu)}]
set width [expr {round($die_width * $dbu)}]
dict set outlines refit [list 0 0 $width [expr {round($die_height * $dbu)}]]
dict set outlines base [list 0 0 $width [expr {round($die_height * $dbu) + $shift}]]
set refit_core_top [expr {round(($outline_margin + $core_height) * $dbu)}]
foreach revision {base refit} {
  set die [[dict get $blocks $revision] getDieArea]
  set have [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {$have ne [dict get $outlines $revision]} {
    fail "outline/$revision die [join [lmap value $have {microns $value}]], expected [join [lmap value [dict get $outlines $revision] {microns $value}]]"
  }
}

# PORTS
# A port is its one pin shape, and its side is the die edge that the shape touches.
foreach revision {base refit} {
  set block [dict get $blocks $revision]
  lassign [dict get $outlines $revision] x0 y0 x1 y1
  dict set ports $revision {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      set boxes [concat $boxes [$bpin getBoxes]]
    }
    if {[llength $boxes] != 1} {
      fail "$name has [llength $boxes] pin shapes in the $revision database"
      continue
    }
    set box [lindex $boxes 0]
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set side [expr {[$box xMin] <= $x0 ? "west" : [$box xMax] >= $x1 ? "east" :
                    [$box yMin] <= $y0 ? "south" : [$box yMax] >= $y1 ? "north" : "inside"}]
    dict set ports $revision $name [list $side [[$box getTechLayer] getName] $shape]
  }
}

# RULES
# West, east and south pins keep their shapes to the unit. North pins move south by exactly
# the strip. No other pin may reach above the refit's core, which is where the strip begins.
set rows {}
set names [lsort -unique [concat [dict keys [dict get $ports base]] [dict keys [dict get $ports refit]]]]
foreach name $names {
  set problems {}
  foreach revision {base refit} {
    if {![dict exists $ports $revision $name]} { lappend problems "missing in the $revision database" }
  }
  if {[llength $problems]} {
    fail "$name [join $problems {, }]"
    lappend rows [list $name - - - - - - - - [join $problems {, }]]
    continue
  }
  lassign [dict get $ports base $name] side layer base_shape
  lassign [dict get $ports refit $name] refit_side refit_layer refit_shape
  lassign $base_shape bx0 by0 bx1 by1
  lassign $refit_shape rx0 ry0 rx1 ry1
  set dx [expr {$rx0 - $bx0}]
  set dy [expr {$ry0 - $by0}]
  if {$refit_side ne $side} { lappend problems "side $side in base, $refit_side in refit" }
  if {$refit_layer ne $layer} { lappend problems "layer $layer in base, $refit_layer in refit" }
  if {$rx1 - $rx0 != $bx1 - $bx0 || $ry1 - $ry0 != $by1 - $by0} { lappend problems "shape changed" }
  if {$side eq "north"} {
    if {$dx != 0 || $dy != -$shift} { lappend problems "moved by ([microns $dx], [microns $dy]) um, not (0.000, -[microns $shift])" }
  } else {
    if {$dx != 0 || $dy != 0} { lappend problems "moved by ([microns $dx], [microns $dy]) um" }
    if {$ry1 > $refit_core_top} { lappend problems "in the strip, reaching y = [microns $ry1] um above the refit core at [microns $refit_core_top] um" }
  }
  foreach problem $problems {
    fail "$name $problem"
  }
  lappend rows [list $name $side $layer "[microns [expr {$bx1 - $bx0}]] x [microns [expr {$by1 - $by0}]]" \
    [microns [expr {($bx0 + $bx1) / 2.0}]] [microns [expr {($by0 + $by1) / 2.0}]] \
    [microns [expr {($rx0 + $rx1) / 2.0}]] [microns [expr {($ry0 + $ry1) / 2.0}]] \
    [microns $dy] [expr {[llength $problems] ? [join $problems {, }] : "pass"}]]
}

# NORTH ORDER
# The order is taken from the shapes, west to east, independently of the shift rule.
foreach revision {base refit} {
  set north {}
  dict for {name port} [dict get $ports $revision] {
    lassign $port side layer shape
    if {$side eq "north"} { lappend north [list $name [lindex $shape 0]] }
  }
  dict set order $revision [lmap entry [lsort -integer -index 1 $north] {lindex $entry 0}]
}
set base_order [dict get $order base]
set refit_order [dict get $order refit]
if {$base_order ne $refit_order} {
  set index 0
  while {[lindex $base_order $index] eq [lindex $refit_order $index]} { incr index }
  fail "north order differs from position $index: [lindex $base_order $index] in base, [lindex $refit_order $index] in refit"
}

# TABLE
# Rows run along each edge: west and east from south to north, south and north from west to east.
set edge_rank {west 0 south 1 east 2 north 3 - 4}
set sorted [lsort -command {apply {{a b} {
  set rank [expr {[dict get $::edge_rank [lindex $a 1]] - [dict get $::edge_rank [lindex $b 1]]}]
  if {$rank} { return $rank }
  set along [expr {[lindex $a 1] in {west east} ? 5 : 4}]
  if {[lindex $a $along] ne "-" && [lindex $a $along] != [lindex $b $along]} {
    return [expr {[lindex $a $along] < [lindex $b $along] ? -1 : 1}]
  }
  return [string compare [lindex $a 0] [lindex $b 0]]
}}} $rows]

set counts {}
foreach row $rows {
  dict incr counts [lindex $row 1]
}
set verdict [expr {$failures ? "$failures rules failed" : "every rule holds"}]
set out [open $table_file.partial w]
puts $out "Pin comparison of the base and north revisions"
puts $out "==============================================="
puts $out ""
puts $out "This table is generated by ``flow/compare_pins.tcl`` from the final databases of both revisions."
puts $out "It lists every signal port of the block with its side, layer and pin shape, and the centre of"
puts $out "the shape in each revision, in microns from the die's lower-left corner. The supply pins are"
puts $out "left out, because they are the M8 and M9 straps, which end with the core in each outline."
puts $out ""
puts $out [format "The north revision's die is %.3f x %.3f um, %.3f um lower than the base's. West, east and" \
  $die_width $die_height $north_strip]
puts $out [format "south pins must keep their shapes exactly and stay at or below the north core's top edge at y = %.3f um," \
  [expr {double($refit_core_top) / $dbu}]]
puts $out [format "and north pins must move exactly %.3f um south and keep their order. Ports: %d west, %d south, %d east" \
  $north_strip [expr {[dict exists $counts west] ? [dict get $counts west] : 0}] \
  [expr {[dict exists $counts south] ? [dict get $counts south] : 0}] \
  [expr {[dict exists $counts east] ? [dict get $counts east] : 0}]]
puts $out "and [expr {[dict exists $counts north] ? [dict get $counts north] : 0}] north. Result: $verdict."
puts $out ""
puts $out ".. csv-table::"
puts $out "   :header: Port, Side, Layer, Shape (um), Base x, Base y, North x, North y, Shift y, Check"
puts $out "   :widths: 20 6 6 12 9 9 9 9 8 12"
puts $out ""
foreach row $sorted {
  puts $out "   [join [lmap field $row {if {[string match {*[, ]*} $field]} { string cat \" $field \" } { set field }}] {, }]"
}
close $out
file rename -force $table_file.partial $table_file

puts "pins: [llength $rows] ports compared, $verdict, table in $table_file"
exit [expr {$failures > 0}]
