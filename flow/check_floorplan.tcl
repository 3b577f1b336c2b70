source [file join [file dirname [info script]] setup.tcl]
set database $::env(CHECK_DB)
set modes {func shift}
set failures 0

proc rule {name passed detail} {
  puts [format "%s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr ::failures }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {object} {
  set box [expr {[catch {$object getBBox} bbox] ? $object : $bbox}]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# CONSTRAINTS
# Each mode is read in a session of its own, which prints its own two rules.
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
  open_stage $database
  utl::teeStringBegin
  set read_error [catch {read_sdc $root_dir/constraints/$mode.sdc} message]
  set read_log [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[(WARNING|ERROR) STA-\d+\].*} $read_log]
  rule sdc/$mode [expr {!$read_error && !$unmatched}] \
    [expr {$read_error ? $message : "$unmatched warnings while reading"}]
  if {$unmatched} { puts [string trim $read_log] }
  if {$mode eq "shift"} {
    hold_scan_flops_in_shift
    set spare_enables [get_pins -quiet spare_*/SE]
    if {[llength $spare_enables]} {
      # Spare flops keep their SE tied low, off the chains.
      unset_case_analysis $spare_enables
    }
  }

  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set report [utl::teeStringEnd]
  set lines [llength [lsearch -all -inline -not [split [string trim $report] \n] {}]]
  rule constrained/$mode [expr {$lines == 0}] "check_setup reports $lines lines"
  if {$lines} { puts [string trim $report] }
  exit $failures
}

foreach mode $modes {
  set status [catch {exec env CHECK_MODE=$mode openroad -no_init -exit [info script] 2>@1} output]
  set noise {^(\[INFO|\[WARNING STA-1212|OpenROAD|Features|This program|Components|$)}
  puts [join [lsearch -all -inline -not -regexp [split $output \n] $noise] \n]
  if {$status} { incr failures }
}

open_stage $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \
  die_x0 die_y0 die_x1 die_y1

# OUTLINE
# Die and core are the revision's fixed boxes (specification, Floorplan), to the database unit.
set expected_die [list 0 0 $die_width $die_height]
set expected_core [list $outline_margin $outline_margin \
  [expr {$outline_margin + $core_width}] [expr {$outline_margin + $core_height}]]
set outline_ok 1
foreach have [list $die_x0 $die_y0 $die_x1 $die_y1 {*}$core_box] want [concat $expected_die $expected_core] {
  if {round($have * $dbu) != round($want * $dbu)} { set outline_ok 0 }
}
rule outline $outline_ok [format "%s: die %.3f x %.3f um, core %.3f x %.3f um at %.2f um (fixed die %.3f x %.3f)" \
  $revision [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
  [expr {[lindex $core_box 2] - [lindex $core_box 0]}] [expr {[lindex $core_box 3] - [lindex $core_box 1]}] \
  [lindex $core_box 0] $die_width $die_height]

# MACROS
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [box_of $inst]
  lassign $box x0 y0 x1 y1
  lassign $core_box cx0 cy0 cx1 cy1
  if {[$inst getOrient] ni {R0 MY}} { lappend problems "[$inst getName] stands [$inst getOrient]" }
  if {![$inst isFixed]} { lappend problems "[$inst getName] is not fixed" }
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} { lappend problems "[$inst getName] leaves the core" }
  set offset [expr {round(($x0 - $cx0) * $dbu) % round(0.054 * $dbu)}]
  if {$offset} { lappend problems "[$inst getName] is off the site grid" }
}
foreach a $macros {
  foreach b $macros {
    if {$a ne $b && [$a getName] < [$b getName] && [overlaps [box_of $a] [box_of $b]]} {
      lappend problems "[$a getName] overlaps [$b getName]"
    }
  }
}
rule macros [expr {![llength $problems] && [llength $macros] == 16}] \
  "[llength $macros] macros, [join [expr {[llength $problems] ? $problems : {{legal, N or FN}}}] {; }]"

# PIN TRACKS
# The router reaches a macro pin only along an M4 track through its centre.
set m4 [[ord::get_db_tech] findLayer M4]
set track_ys [[$block findTrackGrid $m4] getGridY]
set track_offset [lindex $track_ys 0]
set track_pitch [expr {[lindex $track_ys 1] - $track_offset}]
set off_track 0
set macro_pins 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    incr macro_pins
    if {(([$box yMin] + [$box yMax]) / 2 - $track_offset) % $track_pitch} { incr off_track }
  }
}
rule macro_pin_tracks [expr {$macro_pins > 0 && $off_track == 0}] \
  "$off_track of $macro_pins macro signal pins off the M4 tracks"

# LANE CHANNELS
# In each strip the FN and N north banks face each other across a pin channel of about 6 um,
# and the south bank has its pins on the same channel line.
set strips {}
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {g_lane\[(\d+)\].*g_bank\[(\d+)\]} $name -> lane bank]} continue
  set part 0
  regexp {g_part\[(\d+)\]} $name -> part
  dict set strips $lane.$part $bank $inst
}
set channel_problems {}
set widths {}
dict for {strip banks} $strips {
  if {[dict size $banks] != 3} { lappend channel_problems "strip $strip has [dict size $banks] banks"; continue }
  set west [dict get $banks 1]
  set east [dict get $banks 2]
  if {[lindex [box_of $west] 0] > [lindex [box_of $east] 0]} { lassign [list $east $west] west east }
  set width [expr {[lindex [box_of $east] 0] - [lindex [box_of $west] 2]}]
  lappend widths [format %.1f $width]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} { lappend channel_problems "strip $strip north banks face away" }
  if {$width < 5.0 || $width > 7.0} { lappend channel_problems "strip $strip channel $width um" }
  set south [dict get $banks 0]
  set line [expr {[$south getOrient] eq "MY" ? [lindex [box_of $south] 2] - [lindex [box_of $west] 2] : [lindex [box_of $south] 0] - [lindex [box_of $east] 0]}]
  if {abs($line) > 0.06} { lappend channel_problems "strip $strip south bank off the channel line" }
}
rule lane_channels [expr {![llength $channel_problems] && [dict size $strips] == 4}] \
  "channels $widths um [join $channel_problems {; }]"

# SUPPLY
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} { incr floating }
  }
}
rule supply_pins [expr {$floating == 0}] "$floating supply pins off VDD and VSS"

# The kit gives M8 and M9 no resistance, and the grid check needs one.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  set grid_error [catch {check_power_grid -net $net} message]
  rule grid/$net [expr {!$grid_error}] [expr {$grid_error ? $message : "connected"}]
}

# UTILIZATION
set halos [lmap inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]
}]
set core_area [expr {([lindex $core_box 2] - [lindex $core_box 0]) * ([lindex $core_box 3] - [lindex $core_box 1])}]
set free [expr {$core_area - [union_area [halo_boxes $block $macro_halo]]}]
set cells [standard_cell_area $block]
set utilization [expr {100 * $cells / $free}]
rule utilization [expr {$utilization >= 45 && $utilization <= 55}] \
  [format "%.1f%% (%.0f um2 of cells in %.0f um2 free of macros and halos)" $utilization $cells $free]

# PINS
# A pin belongs to the edge it lies on, and each interface to one edge.
set refit_depth $north_strip
set refit_halos {}
foreach box $halos {
  lassign $box x0 y0 x1 y1
  if {$y0 > ($die_y0 + $die_y1) / 2} {
    lappend refit_halos [list $x0 [expr {$y0 - $refit_depth}] $x1 [expr {$y1 - $refit_depth}]]
  } else {
    lappend refit_halos $box
  }
}
set sides {
  step_in_* west pt_in_* west probe_* east pt_out_* east s_axil_* north irq north
  *clk south *rst_n south scan_* south
}
set high {}
set wrong {}
set covered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [box_of $bterm]
  lassign $box x0 y0 x1 y1
  set edge [expr {$x0 <= $die_x0 ? "west" : $x1 >= $die_x1 ? "east" : $y0 <= $die_y0 ? "south" : $y1 >= $die_y1 ? "north" : "inside"}]
  set wanted unknown
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set wanted $side; break }
  }
  if {$edge ne $wanted} { lappend wrong "$name on $edge" }
  if {$edge in {west east} && $y1 >= 60.0} { lappend high $name }
  set checked [expr {$edge eq "north" ? $halos : [concat $halos $refit_halos]}]
  foreach halo $checked {
    if {[overlaps $box $halo]} { lappend covered $name; break }
  }
}
rule pins/below_60um [expr {![llength $high]}] "[llength $high] west or east pins at or above y = 60 um [lrange $high 0 4]"
rule pins/sides [expr {![llength $wrong]}] "[llength $wrong] pins on a wrong edge [lrange $wrong 0 4]"
rule pins/clear_of_macros [expr {![llength $covered]}] \
  [format "%d pins under a macro or halo, here or %.1f um lower [lrange $covered 0 4]" [llength $covered] $refit_depth]

# KEEP-OUTS
# No cell in a macro halo, and the pass-through stages in their columns.
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [box_of $inst]
  foreach halo $halos {
    if {[overlaps $box $halo]} { incr intruders; break }
  }
}
set strays 0
set members 0
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {box_of $box}]
  set insts {}
  foreach group [$region getGroups] {
    set insts [concat $insts [$group getInsts]]
  }
  foreach inst $insts {
    incr members
    lassign [box_of $inst] x0 y0 x1 y1
    set inside 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} { set inside 1 }
    }
    if {!$inside} { incr strays }
  }
}
rule keep_outs [expr {$intruders == 0 && $strays == 0 && $members > 0}] \
  "$intruders cells in macro halos, $strays of $members pass-through registers outside their columns"

# SCAN CHAINS
# Each chain is followed from scan_in through buffers and flops to scan_out.
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [concat $found [loads_through_buffers [[$inst findITerm Y] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
  }
  return $found
}

set chain_problems {}
set chained 0
set expected_clock {core_clk core_clk core_clk core_clk core_clk core_clk cfg_clk fab_clk}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set clocks {}
  set length 0
  while {1} {
    set next {}
    set ends {}
    foreach load [loads_through_buffers $net] {
      if {[catch {$load getMTerm}]} {
        lappend ends [$load getName]
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] == 1} {
      set inst [lindex $next 0]
      lappend clocks [clock_port [$inst findITerm CLK]]
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      if {[llength $next] > 1} { lappend chain_problems "chain $chain forks" }
      if {"scan_out\[$chain\]" ni $ends} { lappend chain_problems "chain $chain does not reach scan_out\[$chain\]" }
      break
    }
  }
  set clocks [lsort -unique $clocks]
  if {$clocks ne [lindex $expected_clock $chain]} { lappend chain_problems "chain $chain clocked by $clocks" }
  lappend lengths $length
  incr chained $length
}
set flops 0
set enables 0
# Spare flops stay off the chains with SE tied low, which the spare-cell check holds.
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  incr flops
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$kind ne "port" || $driver ne "scan_en"} { incr enables }
}
foreach {first last} {0 5 6 6 7 7} {
  set group [lrange $lengths $first $last]
  if {[tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group] > 1} {
    lappend chain_problems "chains $first to $last unbalanced"
  }
}
if {$chained != $flops} { lappend chain_problems "$chained of $flops scan flops on chains" }
if {$enables} { lappend chain_problems "$enables SE pins not on scan_en" }
rule scan_chains [expr {![llength $chain_problems]}] \
  "lengths $lengths [join [expr {[llength $chain_problems] ? $chain_problems : {{one clock each}}}] {; }]"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set allowed {M1 M2 M3 M4 M5 M6 M7}
set strap_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} { lappend strap_layers [[$wire getTechLayer] getName] }
    }
  }
}
set strap_layers [lsort -unique $strap_layers]
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
  }
}
set pin_layers [lsort -unique $pin_layers]
set layers_ok [expr {$low in $allowed && $top in $allowed && $strap_layers eq {M1 M2 M8 M9}}]
foreach layer $pin_layers {
  if {$layer ni $allowed} { set layers_ok 0 }
}
rule routing_layers $layers_ok "signals $low to $top, pins on $pin_layers, supply wires on $strap_layers"

puts "check: $failures rules failed"
exit [expr {$failures > 0}]
