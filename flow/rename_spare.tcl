# A copy of a database with its first spare flop renamed, which the logic check against the
# other revision must refuse.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DATABASE)
set block [[$db getChip] getBlock]
set inst [$block findInst spare_g000_flop0]
if {$inst eq "NULL"} {
  error "rename_spare: no spare_g000_flop0 in $::env(DATABASE)"
}
$inst rename spare_g000_flop9
odb::write_db $db $::env(RENAMED_DB)
puts "rename_spare: spare_g000_flop0 renamed spare_g000_flop9 in $::env(RENAMED_DB)"
