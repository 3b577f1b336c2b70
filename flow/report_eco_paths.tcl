source [file join [file dirname [info script]] setup.tcl]

# SESSION
# One corner, the database and its extracted parasitics from the views stage. The registers
# whose paths an ECO touched are timed on the 1.0 database (before) and on the ECO's (after).
set corner $::env(CORNER)
set database $::env(DATABASE)
set_thread_count $threads
define_corners $corner
foreach lib [concat [cell_libs $corner] $macro_libs] { read_liberty -corner $corner $lib }
read_db $database
set ::clock_tree_built 1
source $root_dir/constraints/func.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
read_spef -corner $corner $::env(SPEF)
set block [ord::get_db_block]

# TOUCHED REGISTERS
# The registers whose data input the ECO changed, new ones included, and the 1.0 registers on
# the clock nets that gained a new register, read from the ECO's lists.
source $::env(ECO_CHANGES)
set groups {changed {} new {} clock_leaf {}}
set new_names {}
foreach entry $eco_new_registers { dict set new_names [string map {[ \\[ ] \\]} [lindex $entry 0]] 1 }
foreach entry $eco_connections {
  lassign $entry name pin
  if {$pin eq "CLK"} continue
  set name [string map {[ \\[ ] \\]} $name]
  dict lappend groups [expr {[dict exists $new_names $name] ? "new" : "changed"}] "$name/$pin"
}
set file [open $::env(CHANGED_NETS)]
foreach net_name [split [string trim [read $file]] \n] {
  if {![string match clknet_* $net_name]} continue
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
      dict lappend groups clock_leaf "[$inst getName]/D"
    }
  }
}
close $file

# SLACK
foreach group {changed new clock_leaf} {
  set setup ""
  set hold ""
  set count 0
  foreach name [lsort -unique [dict get $groups $group]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    incr count
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$max ne "" && ($setup eq "" || $max < $setup)} { set setup $max }
    if {$min ne "" && ($hold eq "" || $min < $hold)} { set hold $min }
  }
  puts [format "eco_paths: %s %-10s %4d registers, worst setup %s ps, worst hold %s ps" $corner $group $count \
    [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
}
