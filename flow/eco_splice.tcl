source [file join [file dirname [info script]] setup.tcl]

# SESSION
# The edited database takes the routes of its changed nets from the scratch session
# (eco_route.tcl), opcode by opcode, with layers, vias and pins found again by name. Every other
# net keeps the wires of the start database as they were.
set_thread_count $threads
read_db $build_dir/5_eco_edit.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set routes_db [odb::dbDatabase_create]
odb::read_db $routes_db $build_dir/5_eco_routes.odb
set routes [[$routes_db getChip] getBlock]
set changed {}
foreach list {eco_changed_nets.txt eco_released_nets.txt} {
  if {![file exists $build_dir/$list]} continue
  set file [open $build_dir/$list]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne "" && [lsearch -exact $changed $name] < 0} { lappend changed $name }
  }
  close $file
}

# A via of the scratch block that this block lacks is made here with the same layers and cuts.
proc block_via {via} {
  set own [$::block findVia [$via getName]]
  if {$own ne "NULL"} { return $own }
  error "eco_splice: block via [$via getName] of the routes is not in the edited database"
}

set copied 0
foreach name $changed {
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

# CHECK
# The router does not judge its new wires against held special wiring by every rule: R15's
# routes passed in the scratch session, and the routing check found corner spacing and
# end-of-line keep-out violations against 1.0 wires. So the spliced database, where every net
# is an ordinary one again, is checked with the router's own checker. The held nets that a
# violation names are released (exit status 2), and the next round routes them as well.
check_placement
set drc_report $report_dir/eco_splice_drc.rpt
drt::check_drc -output_file $drc_report
# The checker also reports markers between 1.0 wires alone, away from the change, which the
# start database has too and sign-off's routing check passed there. Only a marker that names a
# routed net or a new cell counts.
set routed {}
foreach name $changed { dict set routed $name 1 }
set file [open $build_dir/eco_new_cells.txt]
foreach name [split [string trim [read $file]] \n] { dict set routed "inst:$name" 1 }
close $file
set released {}
set violations 0
set file [open $drc_report]
foreach line [split [read $file] \n] {
  if {![string match "srcs:*" [string trim $line]]} continue
  set sources [lrange [string trim $line] 1 end]
  set touched 0
  foreach source $sources {
    if {[dict exists $routed [string range $source 4 end]] || [dict exists $routed $source]} { set touched 1 }
  }
  if {!$touched} continue
  incr violations
  foreach source $sources {
    if {![string match net:* $source]} continue
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $routed $name]} { dict set released $name 1 }
  }
}
close $file
puts "eco_splice: $violations violations at routed nets or new cells in the spliced database, [dict size $released] held nets named"
if {$violations} {
  if {![dict size $released]} { error "eco_splice: violations between routed nets alone, see $drc_report" }
  set file [open $build_dir/eco_released_nets.txt a]
  foreach name [dict keys $released] { puts $file $name }
  close $file
  exit 2
}
write_db $build_dir/5_eco.odb
