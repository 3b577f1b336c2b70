source [file join [file dirname [info script]] setup.tcl]
set source_db [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/6_final.odb"}]
set broken_dir [expr {[info exists ::env(BROKEN_DIR)] ? $::env(BROKEN_DIR) : "$build_dir/bad"}]
set group [expr {[info exists ::env(SPARE_GROUP)] ? $::env(SPARE_GROUP) : "spare_g050"}]
set flop [expr {[info exists ::env(SPARE_FLOP)] ? $::env(SPARE_FLOP) : "${group}_flop1"}]
file mkdir $broken_dir

# ONE GROUP REMOVED
# Every cell of the group goes, and its tie net with it. The database refuses to destroy a
# dont_touch object, so the flag is cleared first.
read_db $source_db
set block [ord::get_db_block]
set tie [$block findInst ${group}_tie]
if {$tie eq "NULL"} {
  error "break_spares: no ${group}_tie in $source_db"
}
set tie_net [[$tie findITerm [lindex $tie_low 1]] getNet]
$tie_net setDoNotTouch 0
set removed 0
foreach inst [$block getInsts] {
  if {[string match ${group}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
set tie_name [$tie_net getName]
odb::dbNet_destroy $tie_net
write_db $broken_dir/spares_no_group.odb
puts "break_spares: $group removed ($removed cells and net $tie_name) in $broken_dir/spares_no_group.odb"

# ONE SPARE FLOP WITH SE OPEN
# The tie net is dont_touch, so its flag is lifted for the disconnection and set again.
set copy [odb::dbDatabase_create]
odb::read_db $copy $source_db
set inst [[[$copy getChip] getBlock] findInst $flop]
if {$inst eq "NULL"} {
  error "break_spares: no $flop in $source_db"
}
set enable [$inst findITerm SE]
set enable_net [$enable getNet]
$enable_net setDoNotTouch 0
$enable disconnect
$enable_net setDoNotTouch 1
odb::write_db $copy $broken_dir/spares_se_open.odb
puts "break_spares: $flop/SE taken off [$enable_net getName] in $broken_dir/spares_se_open.odb"
