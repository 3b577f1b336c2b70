source [file join [file dirname [info script]] setup.tcl]

# SESSION
# The repair stage of release 2.0 (flow/eco_repair.sh), in a build folder of its own. The ECO
# stage's database, after its full reroute, has its timing repaired on its own extracted wires,
# and only the nets that the repair changed are routed again, by the rounds of the metal-only
# trial, so that no second full reroute moves the paths that this repair has fixed.
set source_db $::env(SOURCE_DB)
set_thread_count $threads
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $source_db
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use *_ASAP7_75t_R]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
source $root_dir/constraints/func.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
set block [ord::get_db_block]

# EXTRACTION
# As in the ECO stage, the platform's via resistances go on the cut layers first, because the
# LEF leaves them at zero. The extraction rewrites every wire and drops the router's patches, so
# it runs in a session of its own (REPAIR_PHASE=extract), and the repair reads its SPEF on a
# clean copy of the database.
set spef $build_dir/5_eco_repair.spef
if {[info exists ::env(REPAIR_PHASE)] && $::env(REPAIR_PHASE) eq "extract"} {
  set tech [ord::get_db_tech]
  set rc [open $platform_dir/setRC.tcl]
  foreach line [split [read $rc] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
      [$tech findLayer $via] setResistance [expr {1000.0 * $kohms}]
    }
  }
  close $rc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}
foreach corner {SS FF} { read_spef -corner $corner $spef }
puts "eco_repair: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# SNAPSHOT
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
set wired_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} { dict set wired_before [$net getName] 1 }
  }
}

# REGISTERS FAR FROM THEIR LEAF DRIVER
# The clock pin slew limit (60 ps at TT) is met by the tree's leaves only where their registers
# lie near the leaf buffer. In R23's base one leaf of fab_clk (clknet_leaf_45_fab_clk) had its
# buffer 112.3 um from one of its registers (u_pass_through.stage2_data[1]) and 57 um from the
# two others, with 26.9 fF of wire, and the far clock pin's slew was 69.1 ps at TT, the other
# two 60.01 ps. Every other register of both revisions lay within 50 um of its leaf buffer, at
# 44.9 ps or less (a survey of R23's final databases with sign-off's typical libraries and
# extraction). A register more than 50 um from its leaf buffer therefore moves to the sibling
# leaf, a leaf whose buffer hangs on the same branch net and so has the same gating and level,
# whose buffer is nearest, where that one is at most half as far. Both leaves are routed again
# by the rounds below, since their pins change. Clock gates and SRAM clock pins stay.
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc leaf_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  return $registers
}
proc tree_buffer_input {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} { return "" }
  set input [$inst findITerm A]
  return [expr {$input eq "NULL" ? "" : [$input getNet]}]
}
set dbu [$block getDbUnitsPerMicron]
set far_limit [expr {50 * $dbu}]
set far_moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [leaf_driver $net]
  if {$driver eq ""} continue
  set branch [tree_buffer_input $driver]
  if {$branch eq "" || $branch eq "NULL"} continue
  lassign [$driver getAvgXY] found dx dy
  foreach iterm [leaf_registers $net] {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance <= $far_limit} continue
    set best ""
    set best_distance $distance
    foreach load [$branch getITerms] {
      if {![$load isInputSignal]} continue
      set sibling [[[$load getInst] findITerm Y] getNet]
      if {$sibling eq "NULL" || $sibling eq $net || ![llength [leaf_registers $sibling]]} continue
      if {[tree_buffer_input [leaf_driver $sibling]] ne $branch} continue
      lassign [[leaf_driver $sibling] getAvgXY] found sx sy
      set sibling_distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$sibling_distance < $best_distance} { set best $sibling; set best_distance $sibling_distance }
    }
    if {$best eq "" || $best_distance > $distance / 2} {
      puts [format "eco_repair: register %s stays on leaf %s, %.1f um from its buffer, no sibling leaf at half that" \
        [[$iterm getInst] getName] [$net getName] [expr {$distance / double($dbu)}]]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr far_moved
    puts [format "eco_repair: register %s moved from leaf %s (buffer %.1f um away) to leaf %s (%.1f um)" \
      [[$iterm getInst] getName] [$net getName] [expr {$distance / double($dbu)}] [$best getName] \
      [expr {$best_distance / double($dbu)}]]
  }
}
puts "eco_repair: $far_moved registers moved to a nearer leaf"

# REPAIR
# Every net that this repair leaves alone keeps its extracted wires. A net that it changes has
# no parasitics until it is routed, so its wire delay is missing from this session's timing,
# which then reads hold on it pessimistically and setup optimistically. Hold is therefore
# repaired to the target (5 ps) plus 1 ps. Setup is repaired to zero only, where the new wires'
# delay must leave the balance stage's swaps enough to lift: the balance stage lifts the worst
# setup path by its swaps of threshold voltage, which keep every wire (from +2.8 to +28.5 ps in
# R21's base), but could not lift R20N's -48.6 ps, which this repair takes.
set setup_margin [expr {[info exists ::env(REPAIR_SETUP_MARGIN)] ? $::env(REPAIR_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(REPAIR_HOLD_MARGIN)] ? $::env(REPAIR_HOLD_MARGIN) : 6}]
# The resizer runs inside an incremental global route, as in the ECO stage's repair on global
# routes. Without one, its first cell swap crashed this session (Signal 11 in
# GlobalRouter::addDirtyNet, called from dbInst::swapMaster) in R23's first repair stage, with
# the extraction read from its own session and from another alike; with one, the same repair ran
# (R23, the base). The global routes that it starts from are the ECO stage's guides; the changed
# nets lose their wires below, and the rounds route them again.
global_route -start_incremental
# Slew and capacitance first, with a margin for the changed nets' wires, on the same grounds.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
set_dont_use $delay_cells
global_route -end_incremental
puts "eco_repair: after, with the new nets' wires not yet extracted"
report_worst_slack -max
report_worst_slack -min
report_tns

# LEGALIZATION AND FILL
# Cells of unchanged footprint are locked, so only new and resized cells move. A swap to a twin
# of another threshold voltage keeps the footprint.
proc footprint {master location} {
  return [list [regsub {_ASAP7_75t_[A-Z]+$} $master ""] {*}$location]
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [footprint [lindex [dict get $cells_before $name] 0] {}] eq [footprint [[$inst getMaster] getName] {}]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set fill_cells {}
foreach flavour $flavours {
  set tag [string map {VT ""} $flavour]
  foreach size {10 6 4 2 1} { lappend fill_cells DECAPx${size}_ASAP7_75t_$tag }
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement

# CHANGED NETS AND CELLS
# A net is routed again if its pins changed or a cell on it was added, resized or moved, since
# that cell's pins now lie elsewhere, but not for a swap that keeps the footprint. The cells
# that stand where fill was are listed, so that the rounds also route any held wire that
# crosses them on the cells' own layers.
set changed_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set changed_cells $name 1
    continue
  }
  set before [dict get $cells_before $name]
  if {[footprint [lindex $before 0] [lrange $before 1 2]] ne [footprint [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set changed_cells $name 1
  }
}
set changed {}
set unwired 0
set restored {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set touched 1 }
  }
  # The incremental global route removes the detailed wires of every net on a swapped cell's
  # pins, a swap of the same footprint too (R23's base: the three nets of its one SLVT swap were
  # left without wires and open in sign-off's LVS). A touched net is routed again anyway. An
  # untouched one has the same pins at the same places as in the ECO stage's database, so it
  # takes its wires back from there (below): R24's first start routed R23's three such nets by
  # the rounds, which met shorts with the supply vias beside them and grew to 116 nets in four
  # rounds.
  if {[$net getWire] eq "NULL" && [dict exists $wired_before $name]} {
    if {$touched} {
      incr unwired
    } else {
      lappend restored $name
    }
  }
  if {$touched} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# WIRES TAKEN BACK
# Each such net's wires are copied from the ECO stage's database opcode by opcode, with layers,
# vias and pins found again by name, as the rounds' splice (flow/eco_splice.tcl) copies a round's
# routes.
proc copy_wire {source target} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set wire [$source getWire]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $wire
  $encoder begin [odb::dbWire_create $target]
  set junctions {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 { $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType] }
      1 { $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType] }
      2 {
        $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] \
          [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      }
      3 {
        $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] \
          [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      }
      4 {
        lassign [$decoder getPoint] x y
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
      }
      5 {
        lassign [$decoder getPoint_ext] x y extension
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
      }
      6 {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} { error "eco_repair: block via [[$decoder getVia] getName] is not in the repaired database" }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      }
      7 { dict set junctions [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]] }
      8 {
        set index [$decoder getJunctionId]
        $encoder addRect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
      }
      9 {
        set iterm [$decoder getITerm]
        $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
      }
      10 { $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]] }
      11 { error "eco_repair: net [$source getName] has a wire rule" }
      12 break
      default { error "eco_repair: opcode $opcode on net [$source getName]" }
    }
  }
  $encoder end
}
if {[llength $restored]} {
  set eco_db [odb::dbDatabase_create]
  odb::read_db $eco_db $source_db
  set eco_block [[$eco_db getChip] getBlock]
  foreach name $restored {
    set source [$eco_block findNet $name]
    if {$source eq "NULL" || [$source getWire] eq "NULL"} { error "eco_repair: net $name has no wires in $source_db" }
    copy_wire $source [$block findNet $name]
  }
  odb::dbDatabase_destroy $eco_db
}
foreach name $restored {
  if {[[$block findNet $name] getWire] eq "NULL"} { error "eco_repair: net $name did not take its wires back" }
}
set file [open $build_dir/eco_new_cells.txt w]
foreach name [dict keys $changed_cells] { puts $file $name }
close $file
set file [open $build_dir/eco_changed_nets.txt w]
foreach name $changed { puts $file $name }
close $file
puts "eco_repair: [dict size $changed_cells] cells added, resized or moved, [llength $changed] nets to route,\
  $unwired of them without the wires that they had; [llength $restored] unchanged nets took their wires back\
  from the ECO stage's database: [lrange $restored 0 9]"
write_db $build_dir/5_eco_current.odb
write_def $build_dir/5_eco_current.def
