source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
read_platform
read_corner SS
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]

# SCAN FLOPS
source $flow_dir/scan.tcl

# CORE SIZE
# Standard cells, scan flops in, are to fill half of the core left free of macros and halos
# once the design is routed. On top of this netlist the allowance is 12%:
#   taps at every 25 um of each row and at row ends        2%
#   port buffers and design repair at placement            2%
#   hold buffers, about five on each of the 988 SRAM inputs
#     that need 50 ps of hold at every corner               4.5%
#   clock tree                                             1%
#   timing repair                                          2.5%
# ASAP7 blocks of this size have grown 8 to 24% from the scan netlist to routing, the more
# the further timing was missed. Placed, the design shows about 50 * 1.04 / 1.12 = 46%.
set growth 0.12
set cell_area [standard_cell_area $block]
set needed_free [expr {$cell_area * (1 + $growth) / $target_utilization}]
set margin 1.08                    ;# die edge to core, 4 rows and 20 sites
set blocked 10000.0
foreach pass {1 2 3} {
  set core_height [expr {ceil(sqrt(($needed_free + $blocked) / 2) / 0.27) * 0.27}]
  set core_width [expr {ceil(2 * $core_height / 0.054) * 0.054}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $flow_dir/macros.tcl
  set blocked [union_area [halo_boxes $block $macro_halo]]
}
set free [expr {$core_width * $core_height - $blocked}]
puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, macros and halos %.0f um2, free %.0f um2, %.1f%% now" \
  $cell_area $core_width $core_height $blocked $free [expr {100 * $cell_area / $free}]]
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
