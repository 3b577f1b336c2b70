# MACRO QUERIES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macros_of {master pattern count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master matching $pattern, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Lane banks: strip index from lane and part, bank index 0 in the south.
set lane_banks {}
foreach inst [macros_of fakeram7_256x32 *g_lane*g_bank* 12] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {g_lane\[(\d+)\].*g_bank\[(\d+)\]} $name -> lane bank]} {
    error "can't read lane and bank from $name"
  }
  set part 0
  regexp {g_part\[(\d+)\]} $name -> part
  lappend lane_banks [list $inst $lane $part $bank]
}
set parts [expr {12 / (3 * [llength [lsort -unique [lmap entry $lane_banks {lindex $entry 1}]]])}]
set device_table [macros_of fakeram7_64x256 *u_device_eval* 1]
set element_tables [macros_of fakeram7_128x64 *u_element*g_table* 2]
set probe_buffer [macros_of fakeram_256x64 *u_probe* 1]

# GEOMETRY
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set site_width 0.054
set row_height 0.27

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# Core-relative lower left corner, snapped to the sites and rows. A macro flush with the
# north edge is snapped down, so it stands less than a row below the edge.
proc put_macro {inst x y orient} {
  set x [expr {round($x / $::site_width) * $::site_width}]
  set y [expr {floor($y / $::row_height + 1e-6) * $::row_height}]
  $inst setPlacementStatus NONE
  $inst setOrient $orient
  $inst setLocation [expr {round(($::core_x + $x) * $::dbu)}] [expr {round(($::core_y + $y) * $::dbu)}]
  $inst setPlacementStatus FIRM
}

lassign [size_of [lindex $lane_banks 0 0]] bank_width bank_height
lassign [size_of $device_table] device_width device_height
lassign [size_of [lindex $element_tables 0]] element_width element_height
lassign [size_of $probe_buffer] probe_width probe_height

# Every fakeram has its pins on the west edge in N, so FN turns them east.
set logic_channel 6.0
set west_column [expr {$element_width + $macro_halo + $logic_channel}]
set east_column [expr {$probe_width + $macro_halo + $logic_channel}]

# Strips of 34 um at most, in whole quarters of 0.432 um. The centre takes the rest of the
# width in whole quarter strips, so that M9 straps at a quarter of the strip pitch fall into
# every pin channel, every gap between two strips and every bank on both sides of it.
set centre_minimum [expr {$device_width + 4 * ($macro_halo + 1.0)}]
set strip [expr {floor(min(34.0, ($core_width - $west_column - $east_column - $centre_minimum) / 4.25) / 0.432) * 0.432}]
set pin_channel 6.0
set strip_gap [expr {($strip - 2 * $bank_width - $pin_channel) / 2}]
if {2 * ($strip_gap - $macro_halo) < 3.0} {
  error "core of $core_width um leaves no channel for a strap pair between two lane strips"
}
set quarter [expr {$strip / 4}]
set centre [expr {floor(($core_width - $west_column - $east_column - 4 * $strip) / $quarter) * $quarter}]
set spare [expr {floor(($core_width - $west_column - $east_column - 4 * $strip - $centre) / 0.108) * 0.054}]
set west_column [expr {$west_column + $spare}]
if {$centre < $centre_minimum} {
  error "centre of $centre um leaves no channels beside the device table"
}

# ELEMENT TABLES
# Stacked in the northwest corner, pins east. Abutted, a read-data wire of the upper table
# passed 24 nm from the lower table's M4 obstruction, so the two stand two halos and a row
# apart.
set element_gap [expr {ceil((2 * $macro_halo + 0.27) / $::row_height - 1e-6) * $::row_height}]
set y [expr {$core_height - 2 * $element_height - $element_gap}]
foreach inst $element_tables {
  put_macro $inst 0 $y MY
  set y [expr {$y + $element_height + $element_gap}]
}

# LANES
# Lanes 0 and 1 west of the centre, 2 and 3 east of it. The two north banks of a strip face
# each other across the pin channel, and the south bank stands under the FN bank with its
# pins on the same channel line.
foreach entry $lane_banks {
  lassign $entry inst lane part bank
  set index [expr {$lane * $parts + $part}]
  set x [expr {$west_column + $index * $strip + ($index >= 2 ? $centre : 0) + $strip_gap}]
  switch $bank {
    0 { put_macro $inst $x 0 MY }
    1 { put_macro $inst $x [expr {$core_height - $bank_height}] MY }
    2 { put_macro $inst [expr {$x + $bank_width + $pin_channel}] [expr {$core_height - $bank_height}] R0 }
  }
}

# DEVICE TABLE
# South edge at the centre, pins west towards lane 1.
put_macro $device_table [expr {($core_width - $device_width) / 2}] 0 R0

# PROBE BUFFER
# Northeast corner, pins west.
put_macro $probe_buffer [expr {$core_width - $probe_width}] [expr {$core_height - $probe_height}] R0

# PIN TRACKS
# Every fakeram pin is an M4 stub on the macro's edge, and the detailed router can reach a pin
# only along an M4 track through its centre. R07's first routing stopped on such pins
# (DRT-0419, then DRT-0255). Once the tracks exist, each macro moves by less than one M4
# pitch, away from the core edge that it stands on, so that its pin centres lie on tracks.
proc put_macro_pins_on_tracks {} {
  set layer [[ord::get_db_tech] findLayer M4]
  set ys [[$::block findTrackGrid $layer] getGridY]
  set offset [lindex $ys 0]
  set pitch [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set core [$::block getCoreArea]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set box [$iterm getBBox]; break }
    }
    if {$box eq ""} { error "[$inst getName] has no signal pin" }
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set dy [expr {($offset - $centre) % $pitch}]
    set bbox [$inst getBBox]
    if {$dy && [$bbox yMax] + $dy > [$core yMax]} { set dy [expr {$dy - $pitch}] }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus NONE
    $inst setLocation $x [expr {$y + $dy}]
    $inst setPlacementStatus FIRM
  }
}
