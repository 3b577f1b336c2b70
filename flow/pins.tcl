# PIN GEOMETRY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set pin_depth 0.24
set side_layer M4                  ;# west and east, horizontal
set end_layer M5                   ;# north and south, vertical
set track_offset 0.012
set track_pitch 0.048
set side_pin_limit 60.0

# Ports of a bus, lowest bit first.
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Intervals of one edge, in microns along it, that no macro or halo reaches. Boxes of the
# northern macros are also tried 'shift' microns further south, as in the shorter outline.
proc free_intervals {edge low high shift} {
  set covered {}
  set boxes [halo_boxes $::block $::macro_halo]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set candidates [list $box]
    if {$y0 > $::die_height / 2} {
      lappend candidates [list $x0 [expr {$y0 - $shift}] $x1 [expr {$y1 - $shift}]]
    }
    foreach candidate $candidates {
      lassign $candidate x0 y0 x1 y1
      switch $edge {
        west  { if {$x0 <= $::pin_depth + $::macro_halo} { lappend covered [list $y0 $y1] } }
        east  { if {$x1 >= $::die_width - $::pin_depth - $::macro_halo} { lappend covered [list $y0 $y1] } }
        south { if {$y0 <= $::pin_depth + $::macro_halo} { lappend covered [list $x0 $x1] } }
        north { if {$y1 >= $::die_height - $::pin_depth - $::macro_halo} { lappend covered [list $x0 $x1] } }
      }
    }
  }
  set free {}
  set start $low
  foreach span [lsort -real -index 0 $covered] {
    lassign $span a b
    if {$a > $start} { lappend free [list $start [expr {min($a, $high)}]] }
    set start [expr {max($start, $b)}]
  }
  if {$start < $high} { lappend free [list $start $high] }
  set wide {}
  foreach span $free {
    if {[lindex $span 1] - [lindex $span 0] > 2 * $::track_pitch} { lappend wide $span }
  }
  return $wide
}

proc track_after {position} {
  return [expr {$::track_offset + ceil(($position - $::track_offset) / $::track_pitch) * $::track_pitch}]
}

proc put_pin {name layer edge position} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  switch $edge {
    west  { set location [list 0 $position]; set size [list $::pin_depth 0.024] }
    east  { set location [list $::die_width $position]; set size [list $::pin_depth 0.024] }
    south { set location [list $position 0]; set size [list 0.024 $::pin_depth] }
    north { set location [list $position $::die_height]; set size [list 0.024 $::pin_depth] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  lappend ::used $edge/$position
}
set used {}

# Spread the pins evenly over one interval, in order, one track apart at least.
proc spread {names layer edge span} {
  lassign $span low high
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  if {$step < $::track_pitch} {
    error "[llength $names] pins don't fit between $low and $high on the $edge edge"
  }
  set index 0
  foreach name $names {
    set position [track_after [expr {$low + ($index + 0.5) * $step - $::track_pitch / 2}]]
    put_pin $name $layer $edge $position
    incr index
  }
}

# The shorter outline gives up the northern strip (setup.tcl; specification, Floorplan).
set refit_depth $north_strip
puts [format "pins: refit strip %.2f um" $refit_depth]

# WEST AND EAST
# Below the limit and clear of the corner macros in both outlines. The pass-through takes
# the lower part of the window and the stream the upper part.
foreach {edge pass_through stream} [list \
  west [concat [bits pt_in_data 256] [bits pt_in_ctrl 20]] \
       [concat [bits step_in_data 64] step_in_valid step_in_last step_in_ready] \
  east [concat [bits pt_out_data 256] [bits pt_out_ctrl 20]] \
       [concat [bits probe_data 64] probe_valid probe_last probe_ready]] {
  set window [lindex [free_intervals $edge 1.0 [expr {$side_pin_limit - 1.0}] $refit_depth] 0]
  lassign $window low high
  set split [expr {$low + ($high - $low) * [llength $pass_through] / ([llength $pass_through] + [llength $stream])}]
  spread $pass_through $side_layer $edge [list $low $split]
  spread $stream $side_layer $edge [list $split $high]
}

# NORTH
# Host interface in the widest gap between the north macros, which is over the centre.
set host {}
foreach {name width} {awaddr 16 awvalid 0 awready 0 wdata 32 wstrb 4 wvalid 0 wready 0 bresp 2 bvalid 0
                      bready 0 araddr 16 arvalid 0 arready 0 rdata 32 rresp 2 rvalid 0 rready 0} {
  if {$width} {
    set host [concat $host [bits s_axil_$name $width]]
  } else {
    lappend host s_axil_$name
  }
}
lappend host irq
set widest {0 0}
foreach gap [free_intervals north 1.0 [expr {$die_width - 1.0}] 0] {
  if {[lindex $gap 1] - [lindex $gap 0] > [lindex $widest 1] - [lindex $widest 0]} { set widest $gap }
}
spread $host $end_layer north $widest

# SOUTH
# Clocks, resets and scan controls in the gaps beside the device table, scan chain ends
# near the part of the floor that their chain covers.
set south_gaps [free_intervals south 1.0 [expr {$die_width - 1.0}] 0]
proc nearest_gap {x} {
  set best {}
  set distance 1e30
  foreach gap $::south_gaps {
    lassign $gap low high
    set away [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
    if {$away < $distance} { set distance $away; set best $gap }
  }
  return $best
}
set centre [expr {$die_width / 2}]
set controls {core_clk cfg_clk fab_clk core_rst_n fab_rst_n scan_en scan_mode}
set west_of_centre [nearest_gap [expr {$centre - 25}]]
spread $controls $end_layer south [list [expr {max([lindex $west_of_centre 0], [lindex $west_of_centre 1] - 8.0)}] [lindex $west_of_centre 1]]

proc put_near {name x} {
  lassign [nearest_gap $x] low high
  set position [track_after [expr {min(max($x, $low + 0.5), $high - 0.5)}]]
  while {"south/$position" in $::used} {
    set position [expr {$position + $::track_pitch}]
  }
  put_pin $name $::end_layer south $position
}
for {set chain 0} {$chain < 6} {incr chain} {
  set x [expr {$die_width * ($chain + 0.5) / 6}]
  put_near scan_in\[$chain\] $x
  put_near scan_out\[$chain\] [expr {$x + 1.0}]
}
put_near scan_in\[6\] [expr {$centre + 25}]
put_near scan_out\[6\] [expr {$centre + 26}]
put_near scan_in\[7\] 2.0
put_near scan_out\[7\] [expr {$die_width - 2.0}]
