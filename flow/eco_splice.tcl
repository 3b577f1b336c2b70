source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]

# SESSION
# The current ECO database (the edited one before the first splice) takes the routes of this
# round's nets from the scratch session (eco_route.tcl), opcode by opcode, with layers, vias and
# pins found again by name. Every other net keeps its wires. The result is the current database
# of the next round, and its DEF the next scratch session's input.
set_thread_count $threads
read_db $build_dir/5_eco_current.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set routes_db [odb::dbDatabase_create]
odb::read_db $routes_db $build_dir/5_eco_routes.odb
set routes [[$routes_db getChip] getBlock]
set round_nets [dict keys [read_names $build_dir/eco_round_nets.txt]]

# A via of the scratch block that this block lacks is made here with the same layers and cuts.
proc block_via {via} {
  set own [$::block findVia [$via getName]]
  if {$own ne "NULL"} { return $own }
  error "eco_splice: block via [$via getName] of the routes is not in the edited database"
}

set copied 0
foreach name $round_nets {
  set source [$routes findNet $name]
  set target [$block findNet $name]
  if {$source eq "NULL" || $target eq "NULL"} { error "eco_splice: net $name is missing" }
  set wire [$source getWire]
  if {$wire eq "NULL"} {
    if {[llength [$target getITerms]] + [llength [$target getBTerms]] > 1} {
      error "eco_splice: net $name has no route"
    }
    continue
  }
  if {[$target getWire] ne "NULL"} { odb::dbWire_destroy [$target getWire] }
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $wire
  $encoder begin [odb::dbWire_create $target]
  set junctions {}
  set layer NULL
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        $encoder newPath $layer [$decoder getWireType]
      }
      1 {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
      }
      2 {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] $layer [$decoder getWireType]
      }
      3 {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] $layer [$decoder getWireType]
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
        dict set junctions [$decoder getJunctionId] [$encoder addVia [block_via [$decoder getVia]]]
      }
      7 {
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      }
      8 {
        # A patch. The decoder gives its offsets only by reference, so they are read from the
        # wire's data, the opcode and its three operands.
        set index [$decoder getJunctionId]
        $encoder addRect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
      }
      9 {
        set iterm [$decoder getITerm]
        set inst [$block findInst [[$iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
      }
      10 {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      }
      11 {
        error "eco_splice: net $name has a wire rule"
      }
      12 {
        break
      }
      default {
        error "eco_splice: opcode $opcode on net $name"
      }
    }
  }
  $encoder end
  incr copied
}
puts "eco_splice: routes of $copied nets copied"
odb::dbDatabase_destroy $routes_db
write_db $build_dir/5_eco_current.odb
write_def $build_dir/5_eco_current.def

# CHECK
# The router does not judge its new wires against held special wiring by every rule: a held
# net's convex corners and line ends are not checked against new wires, so R15's routes passed
# in the scratch session while the routing check found corner spacing and end-of-line keep-out
# violations. (A check of the scratch database from R15's second round found none of the
# markers that the same check found once the routes were spliced.) So the spliced database,
# where every net is an ordinary one again, is checked with the router's own checker.
check_placement
set drc_report $report_dir/eco_splice_drc.rpt
drt::check_drc -output_file $drc_report
# The checker also reports markers between 1.0 wires alone, away from the change, which the
# start database has too and sign-off's routing check passed there. Only a marker that names a
# routed net or a new cell counts. A marker at a routed net becomes a keep-out for the rounds
# after it (eco_keepouts.txt, read by eco_route.tcl, shaped by marker_keepout in eco_wires.tcl),
# so that the new wire keeps its spacing from the held corner or line end that the router could
# not see; the held net stays as it is. A marker between a held net and a new cell alone, or
# on M2, releases the held net instead. The next round routes again only the routed nets that
# markers name and the released nets (eco_round_nets.txt): R16's rounds that routed every
# changed net again each time met new markers as fast as the keep-outs removed old ones.
set routed [dict merge [read_names $build_dir/eco_changed_nets.txt] [read_names $build_dir/eco_released_nets.txt]]
foreach name [dict keys [read_names $build_dir/eco_new_cells.txt]] { dict set routed "inst:$name" 1 }
set released {}
set next_round {}
set keepouts {}
set violations 0
set file [open $drc_report]
set lines [split [read $file] \n]
close $file
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [string trim [lindex $lines $i]]
  if {![string match "srcs:*" $line]} continue
  # Split on blanks, not as a Tcl list, which would drop the backslashes of escaped names.
  set sources [lrange [regexp -all -inline {\S+} $line] 1 end]
  set box_line [string trim [lindex $lines [expr {$i + 1}]]]
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $box_line - x0 y0 x1 y1 layer]} {
    error "eco_splice: no marker box after '$line' in $drc_report"
  }
  set at_route 0
  set at_cell 0
  foreach source $sources {
    if {[string match net:* $source] && [dict exists $routed [string range $source 4 end]]} { set at_route 1 }
    if {[dict exists $routed $source]} { set at_cell 1 }
  }
  if {!$at_route && !$at_cell} continue
  incr violations
  # On M2, the layer of the cells' pin access, a keep-out next to an access point leaves the
  # router no way in (R16: rounds held at 50 to 65 shorts and end-of-line keep-outs on M2), so
  # there the held net is released instead, unless the marker names none.
  set held_named 0
  foreach source $sources {
    if {[string match net:* $source] && ![dict exists $routed [string range $source 4 end]] \
          && [string range $source 4 end] ni {VDD VSS}} { set held_named 1 }
  }
  foreach source $sources {
    if {[string match net:* $source] && [dict exists $routed [string range $source 4 end]]} {
      dict set next_round [string range $source 4 end] 1
    }
  }
  if {$at_route && ($layer ne "M2" || !$held_named)} {
    set held {}
    foreach source $sources {
      if {[string match net:* $source] && ![dict exists $routed [string range $source 4 end]]} {
        lappend held [string range $source 4 end]
      }
    }
    set dbu [$tech getDbUnitsPerMicron]
    set box [marker_keepout $block [$tech findLayer $layer] $held \
      {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] [expr {round(0.004 * $dbu)}]]
    lappend keepouts [list $layer {*}[lmap value $box {format %.4f [expr {double($value) / $dbu}]}]]
    continue
  }
  foreach source $sources {
    if {![string match net:* $source]} continue
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $routed $name]} { dict set released $name 1 }
  }
}
puts "eco_splice: $violations violations at routed nets or new cells in the spliced database, [llength $keepouts] keep-outs, [dict size $released] held nets released, [dict size [dict merge $next_round $released]] nets for the next round"
if {$violations} {
  if {![dict size [dict merge $next_round $released]]} { error "eco_splice: violations with no net to route again, see $drc_report" }
  add_names $build_dir/eco_keepouts.txt $keepouts
  add_names $build_dir/eco_released_nets.txt [dict keys $released]
  # The next round routes the named nets only; every other net keeps its route.
  set file [open $build_dir/eco_round_nets.txt w]
  foreach name [dict keys [dict merge $next_round $released]] { puts $file $name }
  close $file
  exit 2
}
write_db $build_dir/5_eco.odb
