source [file join [file dirname [info script]] setup.tcl]

# Utilization is placed standard-cell area, taps and buffers included and fill excluded, over
# the core area less the macros and their halos. The target is the outline's, with a band
# for the growth that sizing can't foresee.
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/6_final.odb"}]
# The refit keeps the base's cells in a tenth less free area, so it aims at 55.5%.
set revision_target [expr {$revision eq "north" ? 55.5 : 100 * $target_utilization}]
set target [expr {[info exists ::env(TARGET_PCT)] ? $::env(TARGET_PCT) : $revision_target}]
set band [expr {[info exists ::env(BAND_PCT)] ? $::env(BAND_PCT) : 2.5}]

if {![file exists $database]} {
  puts "utilization: FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
set die [$block getDieArea]
set core [$block getCoreArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  } elseif {![$inst isPlaced]} {
    incr unplaced
  }
}
set halo_area [expr {[union_area [halo_boxes $block $macro_halo]] - $macro_area}]
set free_area [expr {$core_area - $macro_area - $halo_area}]
set cell_area [standard_cell_area $block]
set utilization [expr {100 * $cell_area / $free_area}]

puts [format "utilization: die %.2f x %.2f um, %.1f um2" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $die_area]
puts [format "utilization: core %.2f x %.2f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "utilization: macros %.1f um2" $macro_area]
puts [format "utilization: halos %.1f um2" $halo_area]
puts [format "utilization: free %.1f um2" $free_area]
puts [format "utilization: standard cells %.1f um2" $cell_area]

# VERDICT
set failed 0
if {$unplaced} {
  puts "utilization: FAIL $unplaced cells are not placed"
  set failed 1
}
set verdict [expr {abs($utilization - $target) <= $band ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { set failed 1 }
puts [format "utilization: %s %.1f%%, target %.1f%% within %.1f points" $verdict $utilization $target $band]
exit $failed
