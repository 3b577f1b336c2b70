source [file join [file dirname [info script]] setup.tcl]

# ECO CELLS
# Every cell of the final database that its start database lacks, fill aside, is highlighted
# on the routed layout, and once more in a close-up of the area that holds them.
set start [odb::dbDatabase_create]
odb::read_db $start $::env(START_DB)
set start_block [[$start getChip] getBlock]
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
foreach inst [$block getInsts] {
  if {[$start_block findInst [$inst getName]] ne "NULL" || [[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  lappend cells [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
odb::dbDatabase_destroy $start
puts "image_eco: [llength $cells] new cells"

# The layout is drawn with its wires hidden, and the new cells are marked on the picture with
# ImageMagick, which the GUI's highlights don't reach in a picture saved without a display.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  lappend hidden -display_option [list Layers/$layer false]
}
set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
set xs [concat {*}[lmap cell $cells {list [lindex $cell 0] [lindex $cell 2]}]]
set ys [concat {*}[lmap cell $cells {list [lindex $cell 1] [lindex $cell 3]}]]
set close [list [expr {[tcl::mathfunc::min {*}$xs] - 5}] [expr {[tcl::mathfunc::min {*}$ys] - 5}] \
  [expr {[tcl::mathfunc::max {*}$xs] + 5}] [expr {[tcl::mathfunc::max {*}$ys] + 5}]]

proc mark {picture area resolution cells radius} {
  save_image -area $area -resolution $resolution {*}$::hidden $picture
  lassign [exec identify -format "%w %h" $picture] width height
  lassign $area x0 y0 x1 y1
  set margin_x [expr {($width - ($x1 - $x0) / $resolution) / 2.0}]
  set margin_y [expr {($height - ($y1 - $y0) / $resolution) / 2.0}]
  set draw {}
  foreach cell $cells {
    lassign $cell left bottom right top
    set px0 [expr {$margin_x + ($left - $x0) / $resolution - $radius}]
    set px1 [expr {$margin_x + ($right - $x0) / $resolution + $radius}]
    set py0 [expr {$height - $margin_y - ($top - $y0) / $resolution - $radius}]
    set py1 [expr {$height - $margin_y - ($bottom - $y0) / $resolution + $radius}]
    lappend draw [format "rectangle %.0f,%.0f %.0f,%.0f" $px0 $py0 $px1 $py1]
  }
  exec convert $picture -fill "#ff2020" -stroke "#ff2020" -draw [join $draw " "] $picture
}
mark $report_dir/6_final_eco.png $die_box 0.1 $cells 4
mark $report_dir/6_final_eco_close.png $close 0.04 $cells 1
