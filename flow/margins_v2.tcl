# REPAIR MARGINS OF RELEASE 2.0
# Runs one of release 1.0's stage scripts (MARGIN_STAGE) with release 2.0's margins on each
# repair_timing and repair_design call, so that the script itself, and with it 1.0's stage key,
# stays as released. A call's own margin stands where it is the larger.
#
# Release 2.0 needs +10 ps of setup at SS and +5 ps of hold at FF after the balance stage.
# The ECO stage routes every signal net again after its repair, and that reroute moved the
# worst setup path by up to 12 ps and hold by up to 16 ps in release 1.0 (R13N, R14 records)
# and hold by up to 18.8 ps in release 2.0 (R20N). The last repair is therefore not the ECO
# stage's but the repair stage's, after that reroute (flow/eco_repair.tcl): it repairs on the
# rerouted wires, and only the nets that it changes are routed again, so no full reroute comes
# after it. Ahead of the reroute, the ECO stage aims setup at the target plus the setup shift
# (22 ps). It aims hold at 12 ps, not at the target plus the hold shift (21 ps): each
# picosecond of hold margin costs about a thousand buffers on the scan hops, and at 21 ps the
# base's 10,321 buffers put its utilization at 53.8% (R21), over its limit. The repair stage
# takes the endpoints that the reroute moves further. The route stage's hold repair keeps
# 12 ps too, since it runs on global routes and routes each new buffer's nets again.
set margin_stage $::env(MARGIN_STAGE)
#
# The slew and capacitance margins of the route and ECO stages' repair_design rise from 25 and
# 20% (route) and 20 and 15% (ECO) to 35 and 25%, because R19N's sign-off found 15 to 17 pins up
# to 9% over the slew limit after the ECO's last repair at 20%, on scan enable leaves whose
# final wires came out longer than their global routes.
set stage_margins {
  clock.tcl {setup 15 hold 15}
  route.tcl {setup 22 hold 12 slew 35 cap 25}
  eco.tcl   {setup 22 hold 12 slew 35 cap 25}
}
set stage_name [file tail $margin_stage]
if {![dict exists $stage_margins $stage_name]} {
  error "margins: no margins for $stage_name"
}
set margins [dict get $stage_margins $stage_name]

proc with_margin {arguments option margin} {
  set index [lsearch -exact $arguments $option]
  if {$index < 0} {
    return [concat $arguments [list $option $margin]]
  }
  set given [lindex $arguments $index+1]
  return [lreplace $arguments $index+1 $index+1 [expr {max($given, $margin)}]]
}

# The ECO stage's repair_design leaves the resizer timing every net by wire load models, so its
# repair_timing found no setup violation where the extraction had read -34.5 ps (R19's base).
# There the routed wires are extracted again ahead of each repair_timing, as a session that reads
# the extraction first finds those paths (22 endpoints on the same database).
set extract_first [expr {$stage_name eq "eco.tcl"}]

rename repair_design repair_design_released
proc repair_design {args} {
  if {[dict exists $::margins slew]} {
    set args [with_margin $args -slew_margin [dict get $::margins slew]]
    set args [with_margin $args -cap_margin [dict get $::margins cap]]
  }
  puts "margins: repair_design $args"
  uplevel 1 [list repair_design_released {*}$args]
}

rename repair_timing repair_timing_released
proc repair_timing {args} {
  if {$::extract_first} {
    if {[info procs extract_routed] eq ""} {
      error "margins: the ECO stage has no extract_routed"
    }
    extract_routed
  }
  if {"-setup" in $args} {
    set args [with_margin $args -setup_margin [dict get $::margins setup]]
  }
  if {"-hold" in $args} {
    set args [with_margin $args -hold_margin [dict get $::margins hold]]
  }
  puts "margins: repair_timing $args"
  uplevel 1 [list repair_timing_released {*}$args]
}

source $margin_stage
