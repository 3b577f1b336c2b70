source [file join [file dirname [info script]] setup.tcl]

# HOLD AT EVERY SRAM INPUT
# The fakerams ask for hold at every input pin, and all their pins sit on one edge, so the
# hold buffers of a macro crowd into its pin channel. This report reads the routed database
# with extracted parasitics at one corner (FF by default, in a session of its own as sign-off
# reads corners) and gives, for each macro, the worst hold slack over its input pins and the
# number of input pins below zero. It fails when an input pin has no timed hold check or any
# slack is negative.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/views/$design.spef"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root_dir/constraints/func.sdc"}]

foreach file [list $database $spef $sdc_file] {
  if {![file exists $file]} {
    puts "sram_hold: FAIL missing $file"
    exit 1
  }
}
set_thread_count $threads
read_corner $corner
read_db $database
read_spef $spef
set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] { set_propagated_clock $clock }

set block [ord::get_db_block]
set failed 0
set report [open $report_dir/sram_hold_$corner.txt w]
proc line {text} {
  puts $text
  puts $::report $text
}
line [format "%-4s %-52s %6s %10s %9s %9s" $corner macro inputs "worst ps" negative untimed]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [lmap i [$block getInsts] {expr {[[$i getMaster] isBlock] ? $i : [continue]}}]] {
  set name [$inst getName]
  set inputs 0
  set negative 0
  set untimed 0
  set worst ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    incr inputs
    set pin [get_pins -quiet [$iterm getName]]
    set slack [expr {$pin eq "" ? "INF" : [get_property $pin slack_min]}]
    if {$slack eq "INF" || $slack eq "" || abs($slack) > 1e29} {
      incr untimed
      continue
    }
    # The kit's Liberty sets the time unit to ps, which the property gives.
    set slack_ps $slack
    if {$worst eq "" || $slack_ps < $worst} { set worst $slack_ps }
    if {$slack_ps < 0} { incr negative }
  }
  if {$negative || $untimed || !$inputs} { set failed 1 }
  line [format "%-4s %-52s %6d %10s %9d %9d" $corner $name $inputs \
    [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $negative $untimed]
}
close $report
puts "sram_hold: [expr {$failed ? "FAIL" : "PASS"}] at $corner"
exit $failed
