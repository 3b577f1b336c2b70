source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# A COPY WITH FAULTS
# One lane bank turned to S, the probe buffer moved half an M4 pitch off its pin tracks, and one
# step input pin moved up to y = 70 um.
foreach inst [$block getInsts] {
  if {[string match *g_lane*g_bank* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match *u_probe* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - 24 * [$block getDbUnitsPerMicron] / 1000}]
    $inst setPlacementStatus FIRM
  }
}
place_pin -pin_name step_in_valid -layer M4 -location {0 70} -pin_size {0.24 0.024} -force_to_die_boundary
write_db $build_dir/3_place_broken.odb
