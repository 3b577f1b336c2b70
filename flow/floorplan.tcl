source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
read_platform
read_corner SS
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]

# SCAN FLOPS
source $flow_dir/scan.tcl

# OUTLINE
# The die and core boxes are fixed (setup.tcl), so a netlist change no longer moves them.
# The specification's floorplan section gives their derivation from the first synthesis.
set margin $outline_margin
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $flow_dir/macros.tcl
set cell_area [standard_cell_area $block]
set blocked [union_area [halo_boxes $block $macro_halo]]
set free [expr {$core_width * $core_height - $blocked}]
puts [format "floorplan: %s outline, die %.3f x %.3f um, core %.3f x %.3f um, macros and halos %.0f um2, free %.0f um2, cells %.0f um2, %.1f%% now" \
  $revision $die_width $die_height $core_width $core_height $blocked $free $cell_area [expr {100 * $cell_area / $free}]]
source $platform_dir/openRoad/make_tracks.tcl
put_macro_pins_on_tracks

# TAPS
# Rows are cut around every macro by its halo, and each row piece ends in a tap.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source $flow_dir/pins.tcl

# PASS-THROUGH COLUMNS
# Stage 1 stands near the west edge and stage 2 near the east edge, both in the southern half,
# so the fabric's 276 wires cross the die once between them.
set dbu [$block getDbUnitsPerMicron]
foreach {stage side} {stage1 west stage2 east} {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match *u_pass_through*${stage}_* [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "no $stage registers found"
  }
  set area [expr {[llength $members] * 0.3645 / 0.5}]      ;# SDFHx1 at half density
  set bottom [expr {$margin + 3.0}]
  set top [expr {$margin + $core_height / 2}]
  set width [expr {max(3.0, ceil($area / ($top - $bottom)))}]
  set x0 [expr {$side eq "west" ? $margin + 2.0 : $margin + $core_width - 2.0 - $width}]
  set region [odb::dbRegion_create $block ${stage}_column]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round(($x0 + $width) * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region ${stage}_registers]
  foreach inst $members {
    $group addInst $inst
  }
  puts "floorplan: [llength $members] $stage registers in a $width um column on the $side"
}

# POWER
source $flow_dir/power.tcl

write_db $build_dir/2_floorplan.odb
