# REPAIR MARGINS OF RELEASE 2.0
# Runs one of release 1.0's stage scripts (MARGIN_STAGE) with release 2.0's margins on each
# repair_timing and repair_design call, so that the script itself, and with it 1.0's stage key,
# stays as released. A call's own margin stands where it is the larger.
#
# Release 2.0 needs +10 ps of setup at SS and +5 ps of hold at FF after the balance stage.
# The ECO stage routes every signal net again after its repair, and that reroute moved the
# worst setup path by up to 12 ps and hold by up to 16 ps in release 1.0 (R13N, R14 records),
# so each repair ahead of it aims at the target plus that shift. The route stage's hold repair
# is the exception and keeps 12 ps. It runs on global routes and routes each new buffer's nets
# again, which at 21 ps (10,251 endpoints) had not ended after 70 minutes in R21, and the ECO
# stage repairs hold to 21 ps on the extracted wires ahead of the reroute all the same.
set margin_stage $::env(MARGIN_STAGE)
#
# The slew and capacitance margins of the route and ECO stages' repair_design rise from 25 and
# 20% (route) and 20 and 15% (ECO) to 35 and 25%, because R19N's sign-off found 15 to 17 pins up
# to 9% over the slew limit after the ECO's last repair at 20%, on scan enable leaves whose
# final wires came out longer than their global routes.
set stage_margins {
  clock.tcl {setup 15 hold 15}
  route.tcl {setup 22 hold 12 slew 35 cap 25}
  eco.tcl   {setup 22 hold 21 slew 35 cap 25}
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
