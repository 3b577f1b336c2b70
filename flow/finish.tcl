source [file join [file dirname [info script]] setup.tcl]

# The final database is the balance stage's, unless another is given.
set source_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "$build_dir/5_balance.odb"}]
set_thread_count $threads
read_db $source_db
set block [ord::get_db_block]

# DATABASE AND NETLIST
# The netlist leaves out taps, fill and decap, which have no function.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $build_dir/6_final.v
file copy -force $root_dir/constraints/func.sdc $build_dir/6_final.sdc

# LAYOUT PICTURE
save_image -resolution 0.1 \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $report_dir/6_final.png

# GDS
# The DEF is streamed with the cells as instances of the kit's layouts. The fakerams have no
# layout and stay empty.
set gds_files {}
foreach flavour $flavours {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_[string map {VT ""} $flavour]_220121a.gds
}
exec klayout -zz \
  -rd tech=$platform_dir/KLayout/asap7.lyt \
  -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs]] \
  -rd gds_files=[join $gds_files] \
  -rd def_file=$build_dir/6_final.def \
  -rd top=$design \
  -rd out=$build_dir/6_final.gds \
  -rd allow_empty=fakeram.* \
  -r $flow_dir/stream.py >@ stdout 2>@ stderr
