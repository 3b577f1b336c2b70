# DESIGN
set design kokopu_srs
set flow_dir [file normalize [file dirname [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root_dir/build/$design"}]]
set report_dir $build_dir/reports
file mkdir $report_dir
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $threads}]

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set site asap7sc7p5t
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# LVT is the base flavour and SLVT the fast one. RVT is not mapped: it serves the port driver
# that the SDC names, the tap cell, and the balance stage's hold swaps after the last routing.
set flavours {LVT SLVT RVT}
set mapped_flavours {LVT SLVT}
set cell_lefs {}
foreach flavour $flavours {
  set tag [string map {VT ""} $flavour]
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set macro_masters {fakeram7_256x32 fakeram7_64x256 fakeram7_128x64 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Liberty is read from unpacked run-time copies, because ABC can't read the packed files.
proc unpacked {file} {
  if {[file extension $file] ne ".gz"} { return $file }
  set copy $::build_dir/lib/[file rootname [file tail $file]]
  if {![file exists $copy]} {
    file mkdir [file dirname $copy]
    set in [open $file rb]
    zlib push gunzip $in
    set partial $copy.[pid]
    set out [open $partial wb]
    fcopy $in $out
    close $in
    close $out
    file rename -force $partial $copy
  }
  return $copy
}

# Standard cell Liberty of one corner (SS, TT, FF) and the given flavours.
proc cell_libs {corner {flavours ""}} {
  if {$flavours eq ""} { set flavours $::flavours }
  set files {}
  foreach flavour $flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files [unpacked $::lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz]
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}

# CELL CHOICE
# The x1p and xp sizes are barred to ease pin access. Scan flops come from the swap and clock
# gates from the RTL only. DFFHQx4, DFFLQx4 and the set-reset flops have no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}
set tap_master TAPCELL_ASAP7_75t_R

# CLOCK
set core_period_ps 1111

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# OPENROAD SESSION
proc read_platform {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
}

proc read_corner {corner} {
  foreach lib [concat [cell_libs $corner] $::macro_libs] { read_liberty $lib }
}

proc open_stage {db} {
  set_thread_count $::threads
  read_corner SS
  read_db $db
  source $::platform_dir/setRC.tcl
  set_dont_use [concat $::dont_use *_ASAP7_75t_R]
}

# FLOORPLAN
set macro_halo 1.0
set target_utilization 0.50

# OUTLINE
# The base outline is fixed at the first routed database's die and core boxes; the
# specification's floorplan section derives it. The refit (REVISION = north) gives up a strip
# of 44 rows, 11.88 um, along the north edge. Figures are in microns; the core sits 1.08 um
# (four rows, twenty sites) inside the die on every side.
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set outline_margin 1.08
set core_width 294.894
set north_strip 11.88
switch -- $revision {
  base    { set core_height 147.42 }
  north   { set core_height [expr {147.42 - $north_strip}] }
  default { error "unknown revision $revision" }
}
set die_width [expr {$core_width + 2 * $outline_margin}]
set die_height [expr {$core_height + 2 * $outline_margin}]

# SHARED PROCEDURES
# Area covered by a list of rectangles {x0 y0 x1 y1}, overlaps counted once.
proc union_area {rects} {
  set xs [lsort -real -unique [concat {*}[lmap rect $rects {list [lindex $rect 0] [lindex $rect 2]}]]]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} { lappend spans [list $y0 $y1] }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y1 <= $top} continue
      set covered [expr {$covered + $y1 - max($y0, $top)}]
      set top $y1
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

# Macro boxes grown by the halo and clipped to the core, in microns.
proc halo_boxes {block halo} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list \
      [expr {max([$core xMin], [$box xMin] - $halo * $dbu) / double($dbu)}] \
      [expr {max([$core yMin], [$box yMin] - $halo * $dbu) / double($dbu)}] \
      [expr {min([$core xMax], [$box xMax] + $halo * $dbu) / double($dbu)}] \
      [expr {min([$core yMax], [$box yMax] + $halo * $dbu) / double($dbu)}]]
  }
  return $boxes
}

proc standard_cell_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# The driver of a net, as {port NAME} or {pin ITERM}.
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {}
}

# The clock port behind a clock pin, through clock gates, buffers and inverters.
set clock_of_net {}
proc clock_port {iterm} {
  set net [$iterm getNet]
  set seen {}
  while {$net ne "NULL"} {
    lappend seen [$net getName]
    if {[dict exists $::clock_of_net [$net getName]]} {
      set port [dict get $::clock_of_net [$net getName]]
      break
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      set port $driver
      break
    }
    if {$kind eq ""} {
      error "clock pin of [[$iterm getInst] getName] has no source"
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG*    { set net [[$inst findITerm CLK] getNet] }
      BUF*    -
      INV*    { set net [[$inst findITerm A] getNet] }
      default { error "clock of [[$iterm getInst] getName] passes [[$inst getMaster] getName]" }
    }
  }
  foreach name $seen {
    dict set ::clock_of_net $name $port
  }
  return $port
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves every gated
# register untimed in shift. The flow's own shift timing holds the scan flops' SE pins at 1
# in place of the port, so the gates pass the clock, and times the port as a static input
# at the clock edge. Sign-off times the SDC as written.
proc hold_scan_flops_in_shift {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock core_clk [get_ports scan_en]
  set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}
