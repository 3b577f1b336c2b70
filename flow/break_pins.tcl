source [file join [file dirname [info script]] setup.tcl]
set source_db $::env(REFIT_DB)
set broken_db [expr {[info exists ::env(BROKEN_DB)] ? $::env(BROKEN_DB) : "[file rootname $source_db]_pins_broken.odb"}]
read_db $source_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Moves the one shape of a port by whole database units.
proc move_pin {name dx dy} {
  set bterm [$::block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set shape [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$shape
  $bpin setPlacementStatus PLACED
}

# A COPY WITH FAULTS
# A west pin one database unit higher, a north pin one M5 track short of its shift, an east
# pin raised into the strip, two north neighbours swapped and one scan output removed.
move_pin step_in_valid 0 1
move_pin irq 0 [expr {round(0.048 * $dbu)}]
set east [$block findBTerm probe_valid]
set east_top [[$east getBBox] yMax]
move_pin probe_valid 0 [expr {round(137.0 * $dbu) - $east_top}]

set north {}
foreach bterm [$block getBTerms] {
  if {[string match s_axil_wdata* [$bterm getName]]} {
    lappend north [list [$bterm getName] [[$bterm getBBox] xMin]]
  }
}
lassign [lsort -integer -index 1 $north] first second
move_pin [lindex $first 0] [expr {[lindex $second 1] - [lindex $first 1]}] 0
move_pin [lindex $second 0] [expr {[lindex $first 1] - [lindex $second 1]}] 0

odb::dbBTerm_destroy [$block findBTerm scan_out\[7\]]
write_db $broken_db
puts "break_pins: $broken_db written"
