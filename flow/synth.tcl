yosys -import
source [file join [file dirname [info script]] setup.tcl]

# LIBRARIES
set mapping_libs [cell_libs SS $mapped_flavours]
set all_libs [concat [cell_libs SS] $macro_libs]
foreach lib $all_libs {
  read_liberty -lib $lib
}

# RTL
set include_args {}
foreach dir [split [string trim [expr {[info exists ::env(RTL_INCLUDES)] ? $::env(RTL_INCLUDES) : ""}]]] {
  if {$dir ne ""} { lappend include_args -I $dir }
}
set rtl_files [split [string trim $::env(RTL_FILES)]]
if {![llength $rtl_files]} { error "no RTL files given" }
read_slang --top $design --keep-hierarchy -D SYNTHESIS --ignore-assertions -j $threads {*}$include_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# REGISTER ARRAYS
# Arrays of registers become flops word by word before the generic passes run. Those would
# merge the write ports of adjacent words into wide ports, and the flops would then be named
# after the wide words: the vector network's 32 words came out as vector[0][0..511] and
# vector[1][0..511] (sign-off rtl check, R09), where the RTL has vector[0..31][0..31].
yosys proc
opt_clean
memory -nomap -nowiden
memory_map
opt_clean

# COARSE
# Modules stay apart until the netlist is written, so every cell keeps its instance path.
synth -top $design -booth -noabc -run :fine
synth -top $design -booth -noabc -extra-map +/choices/kogge-stone.v -run fine:check

# FLOPS
# Registers are named after their wires before mapping, for the equivalence check.
splitnets
yosys rename -wire t:*DFF*
opt -purge
set flop_lib [lsearch -inline -glob $mapping_libs *SEQ_LVT_SS*]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# MAPPING
setundef -zero
set constraint_file $build_dir/abc.constr
set out [open $constraint_file w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_L"
puts $out "set_load 3.9"
close $out
set liberty_args {}
foreach lib $mapping_libs {
  lappend liberty_args -liberty $lib
}
set abc_script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D};stime,-p"
abc -D $core_period_ps -script $abc_script -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# NETLIST
set stat_args {}
foreach lib $all_libs {
  lappend stat_args -liberty $lib
}
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
tee -q -o $report_dir/synth_modules.txt stat {*}$stat_args -top $design
flatten
opt_clean -purge
splitnets
insbuf -buf {*}$min_buffer
check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
