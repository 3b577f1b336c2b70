source [file join [file dirname [info script]] setup.tcl]

# SESSION
# A copy of a 2.0 final database (START_DB) with its views' SS parasitics (START_SPEF), so that
# the trial takes a net with room to spare. One spare buffer is put in series with one load of
# one net: the logic is unchanged, no cell moves and no cell is added. The edited database and
# the change lists are the inputs of the ECO stage's rounds (eco_route.tcl, eco_splice.tcl).
set start_db $::env(START_DB)
set_thread_count $threads
read_corner SS
read_db $start_db
set ::clock_tree_built 1
source $root_dir/constraints/func.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
read_spef $::env(START_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHOICE
# The net drives one load within reach of a spare buffer, on a timed path whose setup slack at
# SS is large enough that a buffer and a few microns of wire cannot use it up. An untimed load
# reads an infinite slack and would show nothing of the change. Clock, scan and spare nets are
# left out.
set reach 15.0
set slack_floor 300.0
set slack_ceiling 2000.0
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

set buffers [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_g*_buf [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $buffers]} {
  error "metal_trial: no spare buffer in $start_db"
}
set chosen {}
foreach name $buffers {
  set buffer [$block findInst $name]
  set here [centre $buffer]
  set best {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
    lassign $iterms first second
    set driver [expr {[$first isOutputSignal] ? $first : $second}]
    set load [expr {[$first isOutputSignal] ? $second : $first}]
    if {![$driver isOutputSignal] || ![$load isInputSignal]} continue
    if {[[$load getMTerm] getName] in {CLK SI SE}} continue
    if {[string match spare_* [[$load getInst] getName]] || [string match spare_* [[$driver getInst] getName]]} continue
    set span [expr {[distance $here [centre [$load getInst]]] + [distance $here [centre [$driver getInst]]]}]
    if {$span > 2 * $reach} continue
    set pin [get_pins [string cat [[$load getInst] getName] / [[$load getMTerm] getName]]]
    set slack [get_property $pin slack_max]
    if {$slack < $slack_floor || $slack > $slack_ceiling} continue
    if {![llength $best] || $span < [lindex $best 0]} {
      set best [list $span $net $load $slack]
    }
  }
  if {[llength $best]} {
    set chosen [list $buffer {*}$best]
    break
  }
}
if {![llength $chosen]} {
  error "metal_trial: no net within $reach um of a spare buffer has $slack_floor ps of setup slack"
}
lassign $chosen buffer span net load slack

# EDIT
# The buffer leaves its group's tie net and takes the net's load on a new net. The three
# nets lose their wires and are routed again; every other net keeps its own. The database
# refuses to change a dont_touch cell or net, so the buffer and the tie net are released for
# the edit and held again after it.
set input [$buffer findITerm A]
set tie_net [$input getNet]
$buffer setDoNotTouch 0
$tie_net setDoNotTouch 0
$input disconnect
$input connect $net
set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
$load disconnect
set new_net [odb::dbNet_create $block "[$buffer getName]_trial"]
$load connect $new_net
[$buffer findITerm Y] connect $new_net
$buffer setDoNotTouch 1
$tie_net setDoNotTouch 1
set changed [list $net $new_net $tie_net]
foreach changed_net $changed {
  if {[$changed_net getWire] ne "NULL"} { odb::dbWire_destroy [$changed_net getWire] }
}
puts [format "metal_trial: %s put between %s and its load %s (setup slack %.1f ps at SS, %.1f um of span), tie net %s" \
  [$buffer getName] [$net getName] $load_name $slack $span [$tie_net getName]]

# CHANGE LISTS
set file [open $build_dir/eco_changed_nets.txt w]
foreach changed_net $changed { puts $file [$changed_net getName] }
close $file
set file [open $build_dir/eco_new_cells.txt w]
puts $file [$buffer getName]
close $file
write_db $build_dir/5_eco_edit.odb
write_def $build_dir/5_eco_edit.def
