# ECO STAGE OF RELEASE 2.0: VIOLATIONS LEFT BY ITS FULL REROUTE
# Release 1.0's ECO stage (eco.tcl) stops on any violation that its detailed route leaves. In the
# release run R20 the refit's full reroute left one, an M3 spacing marker between the scan
# enable leaf net1206 and a VSS via at the top row, where its route stage's detailed route had
# left the same marker, so the stage wrote no database. Under release 2.0 the count is read here
# instead, the signal nets that the router's report names are listed in eco_drt_nets.txt, and
# the stage goes on to fill, write and extract. flow/eco_rounds.sh then routes only those nets
# again, as the metal-only trial routes its changed nets, and fails if they are not cleared.
# The stage script itself (ECO_STAGE_SCRIPT, the margins wrapper around eco.tcl) is unchanged.
source [file join [file dirname [info script]] setup.tcl]
set drt_nets_file $build_dir/eco_drt_nets.txt
file delete -force $drt_nets_file

proc drc_report_nets {path} {
  if {![file exists $path]} { error "eco_drvs: no router report $path" }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set nets {}
  set markers 0
  foreach line $lines {
    set line [string trim $line]
    if {![string match "srcs:*" $line]} continue
    incr markers
    set named 0
    # Split on blanks, not as a Tcl list, which would drop the backslashes of escaped names.
    foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {![string match net:* $source]} continue
      set net [[ord::get_db_block] findNet [string range $source 4 end]]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
      dict set nets [$net getName] 1
      set named 1
    }
    if {!$named} { error "eco_drvs: a marker in $path names no signal net: $line" }
  }
  return [list $markers [dict keys $nets]]
}

rename detailed_route_num_drvs detailed_route_num_drvs_released
proc detailed_route_num_drvs {} {
  set count [detailed_route_num_drvs_released]
  set nets {}
  if {$count} {
    lassign [drc_report_nets $::report_dir/eco_route_drc.rpt] markers nets
    if {$markers != $count} {
      error "eco_drvs: the router counts $count violations and its report holds $markers markers"
    }
  }
  set file [open $::drt_nets_file w]
  foreach name $nets { puts $file $name }
  close $file
  puts "eco_drvs: detailed routing left $count violations on [llength $nets] signal nets, listed for the rounds"
  return 0
}

source $::env(ECO_STAGE_SCRIPT)
