source [file join [file dirname [info script]] setup.tcl]

# GLOBAL-ROUTE CONGESTION MAP
# The router keeps its last usage and capacity for each gcell and layer in the database's gcell
# grid. This script reads them from the routed database and draws one pixel block for each gcell:
# the colour is the gcell's usage over capacity on M2 to M7 together, from green (empty) through yellow
# (half) to red (full); magenta marks overflow. Macro outlines are drawn in white. It also prints
# the share of gcells above 80% and the worst gcell of the middle band and of the south macro row.
# The picture is written as PNG with Tcl's own zlib, so it needs no imaging tool.
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/5_route.odb"}]
set out_png [expr {[info exists ::env(OUT_PNG)] ? $::env(OUT_PNG) : "$report_dir/5_congestion_map.png"}]
set scale 3

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "congestion: FAIL the database holds no gcell grid, so global routing has not run on it"
  exit 1
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set nx [llength $xs]
set ny [llength $ys]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} { lappend layers [$tech findLayer $name] }

# RATIOS
# The ratio of a gcell is its usage summed over M2 to M7 over its capacity summed the same way.
# The router counts blocked tracks (macros, straps, layer adjustments) as usage, so a gcell
# under a macro reads full. Overflow is judged layer by layer.
set ratio [dict create]
set hot 0
set overflow 0
set counted 0
for {set j 0} {$j < $ny} {incr j} {
  for {set i 0} {$i < $nx} {incr i} {
    set total_capacity 0
    set total_usage 0
    set over 0
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      incr total_capacity [expr {int($capacity)}]
      incr total_usage [expr {int($usage)}]
      if {$usage > $capacity} { set over 1 }
    }
    set r [expr {$total_capacity > 0 ? double($total_usage) / $total_capacity : ($total_usage > 0 ? 2.0 : 0.0)}]
    dict set ratio $i,$j [list $r $over]
    incr counted
    if {$r > 0.8} { incr hot }
    if {$over} { incr overflow }
  }
}

# BANDS
# The middle band is the core's middle third in y; the south macro row is the band from the
# core's south edge to the top of the lowest macro.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set south_top [$core yMin]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box yMin] - [$core yMin] < 20 * $dbu && [$box yMax] > $south_top} { set south_top [$box yMax] }
}
set mid_low [expr {[$core yMin] + [$core dy] / 3}]
set mid_high [expr {[$core yMin] + 2 * [$core dy] / 3}]
# Gcells under a macro read full and are left out of the figures.
proc under_macro {i j} {
  global xs ys macro_boxes
  set x [lindex $xs $i]
  set y [lindex $ys $j]
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} { return 1 }
  }
  return 0
}
proc band_worst {y_low y_high} {
  global ratio nx ny ys
  set worst 0.0
  for {set j 0} {$j < $ny} {incr j} {
    set y [lindex $ys $j]
    if {$y < $y_low || $y >= $y_high} { continue }
    for {set i 0} {$i < $nx} {incr i} {
      if {[under_macro $i $j]} { continue }
      set r [lindex [dict get $ratio $i,$j] 0]
      if {$r > $worst} { set worst $r }
    }
  }
  return $worst
}

set hot 0
set counted 0
dict for {key value} $ratio {
  lassign [split $key ,] i j
  if {[under_macro $i $j]} { continue }
  incr counted
  if {[lindex $value 0] > 0.8} { incr hot }
}
puts [format "congestion: %d x %d gcells, of which %d outside the macros, %.2f%% of those above 80%% of capacity on M2 to M7, %d with overflow on a layer" \
  $nx $ny $counted [expr {100.0 * $hot / $counted}] $overflow]
puts [format "congestion: middle band worst gcell %.0f%%, south macro row worst gcell %.0f%%" \
  [expr {100 * [band_worst $mid_low $mid_high]}] [expr {100 * [band_worst [$core yMin] $south_top]}]]

# PICTURE
proc colour {r over} {
  if {$over} { return [list 255 0 255] }
  if {$r < 0.5} {
    return [list [expr {int(510 * $r)}] 200 0]
  }
  set g [expr {int(200 * (1.0 - $r) * 2)}]
  if {$g < 0} { set g 0 }
  return [list 255 $g 0]
}

set width [expr {$nx * $scale}]
set height [expr {$ny * $scale}]
set x_step [expr {double([lindex $xs 1] - [lindex $xs 0])}]
set y_step [expr {double([lindex $ys 1] - [lindex $ys 0])}]
set x0 [lindex $xs 0]
set y0 [lindex $ys 0]

# Rows of RGB pixels, north row first; gcell j = ny - 1 is drawn at the top.
set raw {}
for {set py 0} {$py < $height} {incr py} {
  set j [expr {$ny - 1 - $py / $scale}]
  set row [binary format c 0]
  for {set px 0} {$px < $width} {incr px} {
    set i [expr {$px / $scale}]
    lassign [dict get $ratio $i,$j] r over
    set rgb [colour $r $over]
    # Macro outlines in white
    set x [expr {$x0 + ($px + 0.5) * $x_step / $scale}]
    set y [expr {$y0 + ($height - $py - 0.5) * $y_step / $scale}]
    foreach box $macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
        set edge_x [expr {min($x - $bx0, $bx1 - $x) < $x_step / $scale}]
        set edge_y [expr {min($y - $by0, $by1 - $y) < $y_step / $scale}]
        if {$edge_x || $edge_y} { set rgb {255 255 255} }
        break
      }
    }
    append row [binary format ccc {*}$rgb]
  }
  append raw $row
}

proc png_chunk {type data} {
  set crc [zlib crc32 $type$data]
  return [binary format I [string length $data]]$type$data[binary format I $crc]
}
set png [binary format H* 89504e470d0a1a0a]
append png [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [png_chunk IDAT [zlib compress $raw 9]]
append png [png_chunk IEND ""]
set channel [open $out_png wb]
puts -nonewline $channel $png
close $channel
puts "congestion: map written to $out_png"
