source [file join [file dirname [info script]] setup.tcl]

# SESSION
# The start is the revision's 1.0 final database. The netlist change comes from
# flow/eco_netlist.py, which compared the 1.0 and the patched synthesized netlists.
set start_db $::env(START_DB)
set changes_file $::env(ECO_CHANGES)
set scan_list $::env(SCAN_LIST)
set target_db $build_dir/5_eco_edit.odb
set_thread_count $threads
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $start_db
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use *_ASAP7_75t_R]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
source $root_dir/constraints/func.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $changes_file

# SNAPSHOT
# The pins of every net, so that the nets whose pins change can be found at the end
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }

# NAMES
# The database keeps the brackets of flat instance names escaped, and the netlists don't.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc netlist_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

set net_count 0
proc new_net {} {
  incr ::net_count
  return [odb::dbNet_create $::block "eco_net_$::net_count"]
}

# NEW REGISTERS
# Every new register is a scan flop, the twin of the flop that synthesis chose.
set new_registers {}
foreach entry $eco_new_registers {
  lassign $entry name master
  if {![regexp {^(DFF[HL]QNx\d)_ASAP7_75t_(\w+)$} $master -> base flavour] || ![dict exists $scan_twin $base]} {
    error "eco: no scan twin for $master of $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $base]_ASAP7_75t_$flavour] [db_name $name]]
  [$inst findITerm QN] connect [new_net]
  lappend new_registers $inst
}

# NEW CELLS
set tie_nets {}
proc tie_net {master} {
  if {![dict exists $::tie_nets $master]} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] eco_[string tolower [string range $master 0 4]]]
    set net [new_net]
    [$inst findITerm [expr {[string match TIEHI* $master] ? "H" : "L"}]] connect $net
    dict set ::tie_nets $master $net
  }
  return [dict get $::tie_nets $master]
}

proc key_net {key} {
  lassign $key kind name pin
  switch -- $kind {
    old - leaf - new {
      set inst [$::block findInst [db_name $name]]
      if {$inst eq "NULL"} { error "eco: no instance $name for $key" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "eco: no pin $pin on $name" }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net]
        $iterm connect $net
      }
      return $net
    }
    port {
      # An input port of release 1.0 meets logic only through its port buffer, so a new cell
      # that reads the port takes the buffer's output (R16: a new gate on the step_in_valid
      # port net failed sign-off's port_buffers item).
      set net [[$::block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set load [[lindex $loads 0] getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
          foreach iterm [$load getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getNet] }
          }
        }
      }
      return $net
    }
    tie {
      return [tie_net $name]
    }
  }
  error "eco: unknown net key $key"
}

set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin key} $pins {
    if {[lindex $key 0] eq "out"} { [$inst findITerm $pin] connect [new_net] }
  }
  lappend new_cells $inst
}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [$block findInst $name]
  foreach {pin key} $pins {
    if {[lindex $key 0] ne "out"} { [$inst findITerm $pin] connect [key_net $key] }
  }
}

# CONNECTIONS
# The changed inputs of 1.0 registers and of the new ones. A new register's clock is joined
# further down, to a leaf of its own clock.
set register_clock {}
set released {}
foreach entry $eco_connections {
  lassign $entry name pin key
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$pin eq "CLK"} {
    if {[dict exists $cells_before [$inst getName]]} { error "eco: the clock of 1.0 register $name changes" }
    dict set register_clock [$inst getName] [lindex $key 1]
    continue
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend released $old
  }
  $iterm connect [key_net $key]
}

# SWEEP
# Cells that drove only the released inputs, up their cones. Registers, macros and the
# tie cells of 1.0 stay.
set removed {}
set pending $released
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[catch {$net getName}]} continue
  if {[llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads]} continue
  lassign [net_driver $net] kind driver
  if {$kind ne "pin"} {
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match TIE* [$master getName]]} continue
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] { if {[$other isInputSignal]} { set busy 1 } }
    }
  }
  if {$busy} continue
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  lappend pending {*}$inputs
}
puts "eco: [llength $new_registers] registers and [llength $new_cells] cells added, [llength $removed] cells removed"

# SPLIT LOADS
# An old net that now feeds three or more new cells gives them a buffer of their own, so that
# the 1.0 net gains one load and the new loads sit on a new net that the repair may size. One
# decode net went from 2 to 72 pins in R15 and left 173 pins over the slew limit. Clock, scan
# enable and scan data pins stay on their nets.
set split_buffers {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || ![dict exists $pins_before [$net getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [dict exists $cells_before [[$iterm getInst] getName]]} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    lappend loads [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
  }
  if {[llength $loads] < 3} continue
  set name eco_split_[expr {[llength $split_buffers] + 1}]
  set buffer [insert_buffer -net [get_nets [$net getName]] -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name $name -net_name ${name}_net]
  lappend split_buffers [$block findInst [get_full_name $buffer]]
}
puts "eco: [llength $split_buffers] old nets give their new loads a buffer"

# FIRST LOCATIONS
# Each new cell starts at the mean of the placed pins on its nets. Clock and other nets with
# many pins are left out, and three passes carry the locations through chains of new cells.
set eco_insts [concat $new_registers $new_cells $split_buffers [lmap {master net} $tie_nets {[lindex [$net getITerms] 0] getInst}]]
set placed {}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $eco_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 24} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $cells_before [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $eco_insts {
  if {![dict exists $placed [$inst getName]]} { error "eco: no placed neighbour for [$inst getName]" }
}
# A split buffer with more than 24 loads started at the pins of its input net alone, since the
# passes leave out nets of many pins. In R16b one so placed sat at the end of its 57 loads, 65 um
# from the farthest, and broke the slew limit at SS after routing (324 ps against 320), where
# the estimate before routing had shown none. Each split buffer now goes to the mean of its loads.
foreach inst $split_buffers {
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# CLOCKS
# A new register takes the clock net of the nearest 1.0 register whose clock comes from the
# same port through buffers and inverters alone: ungated core_clk for the sequencer, probe and
# event registers, and cfg_clk for the host registers. A gated lane, evaluator or element leaf
# is never used, and the stage stops if a new register's clock would pass a clock gate.
proc ungated_port {net} {
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} { return $driver }
    if {$kind eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set leaf_port {}
set leaf_sinks {core_clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || ![dict exists $cells_before [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $leaf_port $name]} { dict set leaf_port $name [ungated_port $net] }
  set port [dict get $leaf_port $name]
  if {[dict exists $leaf_sinks $port]} {
    dict lappend leaf_sinks $port [list {*}[$inst getLocation] $net]
  }
}
foreach inst $new_registers {
  set port [dict get $register_clock [$inst getName]]
  lassign [$inst getLocation] x y
  set best ""
  foreach sink [dict get $leaf_sinks $port] {
    lassign $sink sx sy net
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net [list $sx $sy]] }
  }
  set net [lindex $best 1]
  [$inst findITerm CLK] connect $net
  if {[lindex $best 0] > 10 * $dbu} {
    # Drawn to within 10 um of that sink, so that the leaf's wire grows by no more
    lassign [lindex $best 2] sx sy
    set scale [expr {10.0 * $dbu / [lindex $best 0]}]
    $inst setLocation [expr {round($sx + ($x - $sx) * $scale)}] [expr {round($sy + ($y - $sy) * $scale)}]
  }
  if {[ungated_port $net] ne $port} {
    error "eco: the clock of [$inst getName] passes a clock gate or another cell"
  }
  puts [format "eco: clock %s from %s, nearest sink %.1f um away" [$inst getName] [$net getName] \
    [expr {[lindex $best 0] / double($dbu)}]]
}

# SCAN
# Each new register goes into a chain after a 1.0 register of its clock, named in a list that
# the base's ECO chose once by location and that the refit applies as it stands, so that both
# revisions keep one logic. Without the list, this run chooses the nearest register and
# writes the list.
proc chain_next {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
      if {[regexp {^(BUF|HB)} $master]} { lappend pending [[$inst findITerm Y] getNet] }
    }
  }
  return ""
}

if {[file exists $scan_list]} {
  set insertions {}
  set file [open $scan_list]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    lappend insertions [list {*}$line]
  }
  close $file
  puts "eco: scan insertion points from $scan_list"
} else {
  set candidates {}
  foreach candidate [$block getInsts] {
    if {![string match SDF* [[$candidate getMaster] getName]] || ![dict exists $cells_before [$candidate getName]]} continue
    set port [dict get $leaf_port [[[$candidate findITerm CLK] getNet] getName]]
    if {$port eq "" || [chain_next [[$candidate findITerm QN] getNet]] eq ""} continue
    dict lappend candidates $port [list {*}[$candidate getLocation] [$candidate getName]]
  }
  set insertions {}
  foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set best ""
    foreach candidate [dict get $candidates [dict get $register_clock [$inst getName]]] {
      lassign $candidate cx cy name
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $name] }
    }
    lappend insertions [list [netlist_name [$inst getName]] [netlist_name [lindex $best 1]]]
  }
  set choice $build_dir/scan_insertion.txt
  set file [open $choice w]
  puts $file "# Generated by flow/eco_overrun.tcl on [file tail $start_db]: each new register and the 1.0 register it follows"
  foreach insertion $insertions { puts $file $insertion }
  close $file
  puts "eco: scan insertion points chosen by location, written to $choice"
}
# The list names registers, not places, and the refit's placement can put a new register far
# from the register it follows: in R17N three new registers took the scan enable leaf of a
# register 60 um away, and one took its scan data from a register as far, which broke the slew
# limit on those 1.0 nets. So each new register takes the scan enable leaf of the nearest 1.0
# scan register whose enable comes from the same port with the same polarity, and a new
# register more than 20 um from the 1.0 cell that drives its scan data gets a buffer beside that
# cell, whose new net the repair below may buffer and size. A register whose scan data already
# comes from a new cell (the buffer of a register inserted at the same point) is on a new net.
proc enable_source {net} {
  set parity 0
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} { return [list $driver $parity] }
    if {$kind eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^INV} $master]} {
      set parity [expr {1 - $parity}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set enable_sources {}
set enable_leaves {}
foreach candidate [$block getInsts] {
  if {![string match SDF* [[$candidate getMaster] getName]] || ![dict exists $cells_before [$candidate getName]]} continue
  set net [[$candidate findITerm SE] getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $enable_sources [$net getName]]} { dict set enable_sources [$net getName] [enable_source $net] }
  set source [dict get $enable_sources [$net getName]]
  if {$source ne ""} { dict lappend enable_leaves $source [list {*}[$candidate getLocation] $net] }
}
set scan_buffers {}
foreach insertion $insertions {
  lassign $insertion name after
  set inst [$block findInst [db_name $name]]
  set previous [$block findInst [db_name $after]]
  if {$inst eq "NULL" || $previous eq "NULL"} { error "eco: scan insertion $insertion names a missing register" }
  set next [chain_next [[$previous findITerm QN] getNet]]
  if {$next eq ""} { error "eco: $after ends its chain" }
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $link
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  lassign [$inst getLocation] x y
  set enable [[$previous findITerm SE] getNet]
  set source [enable_source $enable]
  if {$source eq ""} { error "eco: the scan enable of $after comes from no port through buffers and inverters" }
  set best ""
  foreach leaf [dict get $enable_leaves $source] {
    lassign $leaf lx ly net
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  [$inst findITerm SE] connect [lindex $best 1]
  lassign [net_driver $link] kind driver
  if {$kind ne "pin"} { error "eco: the scan data of $name has no driving cell" }
  lassign [[$driver getInst] getLocation] dx dy
  set distance [expr {abs($dx - $x) + abs($dy - $y)}]
  puts [format "eco: scan %s after %s, enable %s (%.1f um), data driver %.1f um away" $name $after \
    [[lindex $best 1] getName] [expr {[lindex $best 0] / double($dbu)}] [expr {$distance / double($dbu)}]]
  if {$distance > 20 * $dbu && [dict exists $cells_before [[$driver getInst] getName]]} {
    set buffer_name eco_scan_[expr {[llength $scan_buffers] + 1}]
    set load [get_pins -of_objects [get_cells [$inst getName]] -filter "name == SI"]
    set buffer [insert_buffer -net [get_nets [$link getName]] -load_pins $load -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name $buffer_name -net_name ${buffer_name}_net]
    set buffer [$block findInst [get_full_name $buffer]]
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    lappend scan_buffers $buffer
  }
}
puts "eco: [llength $scan_buffers] scan data links buffered"
foreach inst $new_registers {
  foreach pin {CLK D SI SE QN} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
  }
}

# LEGALIZATION
# Fill and decap come out, the new cells are legalized with every 1.0 cell locked, and the
# fill and decap that do not overlap a new cell go back under their own names. The gaps
# left around the new cells are filled afresh.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

proc legalize_new {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize_new $cells_before

# REPAIR
# Only new cells and new nets may be repaired. Every 1.0 net and every 1.0 buffer is held, and
# every cell but the buffers and delay cells is barred, so that no 1.0 cell changes size. The
# new cells keep synthesis' sizes and are buffered where needed. The stage stops if a 1.0 cell
# changed all the same.
proc hold_old {cells_before pins_before flag} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [dict exists $pins_before [$net getName]]} { $net setDoNotTouch $flag }
  }
}

set masters_before {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
}
hold_old $cells_before $pins_before 1
set buffers [get_lib_cells {*/BUFx2_ASAP7_75t_L */BUFx3_ASAP7_75t_L */BUFx4_ASAP7_75t_L */BUFx6f_ASAP7_75t_L */BUFx8_ASAP7_75t_L */BUFx12f_ASAP7_75t_L}]
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set_dont_use [get_lib_cells *]
unset_dont_use $buffers
estimate_parasitics -placement
puts "eco: before repair, on estimated wires"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
set skips {-skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap}
repair_design -slew_margin 20 -cap_margin 15
repair_timing -setup -setup_margin 8 {*}$skips
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8 {*}$skips
unset_dont_use [get_lib_cells *]
set_dont_use [concat $dont_use *_ASAP7_75t_R]
hold_old $cells_before $pins_before 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    error "eco: the repair changed 1.0 cell $name from [dict get $masters_before $name] to [[$inst getMaster] getName]"
  }
}
legalize_new $cells_before
puts "eco: after repair, on estimated wires"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# FILL
# The fill and decap cells that a new cell overlaps stay out. Each gap that they leave beside
# the new cells is filled again from its left end, with the widest cell of the same threshold
# voltage that fits.
set rows {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_removed {}
set gaps {}
set restored 0
foreach entry $fill {
  lassign $entry name master x y orient
  set width [[$db findMaster $master] getWidth]
  set spans {}
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} { lappend spans $span }
    }
  }
  if {![llength $spans]} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
    continue
  }
  lappend fill_removed [list $name $master]
  set start $x
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$left > $start} { lappend gaps [list $start [expr {min($left, $x + $width)}] $y $orient $master] }
    set start [expr {max($start, $right)}]
  }
  if {$start < $x + $width} { lappend gaps [list $start [expr {$x + $width}] $y $orient $master] }
}
set fill_count 0
foreach gap $gaps {
  lassign $gap left right y orient master
  set tag [lindex [split $master _] end]
  set candidates [lsort -integer -decreasing -index 0 [lmap size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    set cell [$db findMaster ${size}_ASAP7_75t_$tag]
    list [$cell getWidth] $cell
  }]]
  while {$left < $right} {
    set placed_one 0
    foreach candidate $candidates {
      lassign $candidate width cell
      if {$width <= $right - $left} {
        set inst [odb::dbInst_create $block $cell ECO_FILL_[incr fill_count]]
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        set left [expr {$left + $width}]
        set placed_one 1
        break
      }
    }
    if {!$placed_one} { error "eco: a gap of [expr {$right - $left}] at $left $y takes no fill cell" }
  }
}
global_connect
check_placement
puts "eco: $restored fill and decap cells back in place, [llength $fill_removed] under new cells, $fill_count new ones in their gaps"

# CHANGED NETS
# Every net whose pins changed loses its wires, to be routed again. The rest keep theirs.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
set file [open $build_dir/eco_new_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && ![[$inst getMaster] isFiller]} { puts $file [$inst getName] }
}
close $file
set file [open $build_dir/eco_changed_nets.txt w]
puts $file [join $changed \n]
close $file
set file [open $build_dir/eco_removed_cells.txt w]
foreach entry $removed { puts $file "[lindex $entry 0] [lindex $entry 1] replaced" }
foreach entry $fill_removed { puts $file "[lindex $entry 0] [lindex $entry 1] under a new cell" }
close $file
puts "eco: [llength $changed] nets to route"

write_db $target_db
write_def $build_dir/5_eco_edit.def
