source [file join [file dirname [info script]] setup.tcl]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/6_final.odb"}]
set picture [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "$report_dir/spare_map.png"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELLS
set flops {}
set gates {}
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} continue
  dict set groups $group 1
  set box [$inst getBBox]
  set cell [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  if {[[$inst getMaster] isSequential]} {
    lappend flops $cell
  } else {
    lappend gates $cell
  }
}
if {![dict size $groups]} {
  error "image_spares: no spare cells in $database"
}

# PICTURE
# Wires are hidden so that the cells show, and the spare cells are drawn over the saved picture
# with ImageMagick, since the GUI's highlights are not saved without a display. Gates are cyan
# and flops magenta.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend hidden -display_option [list Layers/$layer false]
}
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
set resolution 0.1
file mkdir [file dirname $picture]
save_image -area $area -resolution $resolution {*}$hidden $picture

lassign [exec identify -format "%w %h" $picture] width height
lassign $area x0 y0 x1 y1
set margin_x [expr {($width - ($x1 - $x0) / $resolution) / 2.0}]
set margin_y [expr {($height - ($y1 - $y0) / $resolution) / 2.0}]
set draw {}
foreach {colour cells} [list "#00e5ff" $gates "#ff30ff" $flops] {
  lappend draw -fill $colour -stroke $colour
  set shapes {}
  foreach cell $cells {
    lassign $cell left bottom right top
    set px0 [expr {$margin_x + ($left - $x0) / $resolution - 2}]
    set px1 [expr {$margin_x + ($right - $x0) / $resolution + 2}]
    set py0 [expr {$height - $margin_y - ($top - $y0) / $resolution - 2}]
    set py1 [expr {$height - $margin_y - ($bottom - $y0) / $resolution + 2}]
    lappend shapes [format "rectangle %.0f,%.0f %.0f,%.0f" $px0 $py0 $px1 $py1]
  }
  lappend draw -draw [join $shapes " "]
}
exec convert $picture {*}$draw $picture
puts "image_spares: [dict size $groups] groups, [llength $gates] gates and ties, [llength $flops] flops marked in $picture"
