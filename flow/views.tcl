source [file join [file dirname [info script]] setup.tcl]

# One session for each corner. With several corners loaded, the fast model gets the slow
# clock-to-output, which hides hold misses at the level above. The read-back steps run as
# sessions of their own (VIEW_STEP), started from the corner's session.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set step [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : "write"}]
set view_dir $build_dir/views
set database $build_dir/6_final.odb
set spef $view_dir/${design}_$corner.spef
set port_file $report_dir/views_ports_$corner.txt

# A read-back step takes the file under test from the environment where one is given, so
# that it can be shown a broken copy.
proc view_file {variable default} {
  return [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
set model [view_file MODEL_FILE $view_dir/${design}_$corner.lib]
set model_tolerance 1.0                ;# ps, nominal model against the block
file mkdir $view_dir
set failures 0

proc check {name passed detail} {
  puts [format "views: %s %-5s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $::corner $name $detail]
  if {!$passed} { incr ::failures }
}

proc require {files} {
  foreach file $files {
    if {![file exists $file]} {
      check $::step 0 "missing $file"
      exit 1
    }
  }
}

# The model is written without the port driving cells. Left in, the clock port's driver is
# counted into every arc and the level above reads hold about 25 ps too good.
proc drop_driving_cells {} {
  rename set_driving_cell set_driving_cell_unused
  proc set_driving_cell {args} {}
}

proc signal_ports {block} {
  return [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}
  }]
}

# Port timing that the model must reproduce: at inputs the required times of setup and hold,
# at outputs the late and early arrivals, each for a rising and a falling port. Required
# times don't depend on the input delay, so the block and the model can be read with the
# same SDC although only the block has registers to place the port budgets against.
proc timed {args} {
  foreach value $args {
    if {![string is double -strict $value] || abs($value) > 1e20} { return 0 }
  }
  return 1
}

proc port_timing {names} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
  }
  set timing {}
  foreach name $names {
    if {$name in $clocks} continue
    set pin [sta::find_pin $name]
    set values {}
    foreach edge {rise fall} {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {[get_property [get_ports $name] direction] eq "input"} {
        set setup [get_property [get_ports $name] slack_max_$edge]
        set hold [get_property [get_ports $name] slack_min_$edge]
        lappend values [expr {[timed $setup $late] ? $setup + $late : "-"}]
        lappend values [expr {[timed $hold $early] ? $early - $hold : "-"}]
      } else {
        lappend values [expr {[timed $late] ? $late : "-"}]
        lappend values [expr {[timed $early] ? $early : "-"}]
      }
    }
    dict set timing $name $values
  }
  return $timing
}

# How far the model reads better than the block, in ps of slack: a later required time at
# setup, an earlier one at hold, an earlier late arrival or a later early arrival.
proc optimism {direction index model block} {
  set sign [expr {$direction eq "input" ? ($index % 2 ? -1 : 1) : ($index % 2 ? 1 : -1)}]
  return [expr {$sign * ($model - $block)}]
}

# Runs a read-back step in a session of its own and passes its verdict lines on.
proc read_back {tool step args} {
  set log $::report_dir/views_[join [concat $step $::corner $args] _].log
  set environment [list VIEW_STEP=$step CORNER=$::corner {*}[lmap value $args {string cat VIEW_MODE= $value}]]
  set status [catch {exec env {*}$environment $tool -no_init -exit [info script] >& $log} message]
  set file [open $log]
  set lines [lsearch -all -inline [split [read $file] \n] {views: *}]
  close $file
  puts [join $lines \n]
  if {[lsearch $lines {views: FAIL*}] >= 0} {
    incr ::failures
  } elseif {$status || ![llength $lines]} {
    check $step 0 "session ended with an error, see $log"
  }
}

switch -- $step {

lef {
  # ABSTRACT READ-BACK
  # The abstract must give the outline, every signal pin with its shape, the supply pins on
  # M8 and M9 only and obstructions over the whole outline on M1 to M7.
  set lef [view_file LEF_FILE $view_dir/$design.lef]
  require [list $database $lef]
  read_db $database
  set block [ord::get_db_block]
  set die [$block getDieArea]
  read_lef -library $lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    check lef 0 "no macro $design in $lef"
    exit 1
  }
  check lef/outline [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "[expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"

  set problems {}
  set ports [signal_ports $block]
  foreach bterm $ports {
    set mterm [$master findMTerm [$bterm getName]]
    if {$mterm eq "NULL"} {
      lappend problems "[$bterm getName] missing"
      continue
    }
    set want [lmap box [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set have [lmap box [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    if {[lsort $want] ne [lsort $have]} { lappend problems "[$bterm getName] shape" }
    if {[$mterm getIoType] ne [$bterm getIoType]} { lappend problems "[$bterm getName] direction" }
  }
  set extra [expr {[llength [$master getMTerms]] - [llength $ports] - 2}]
  if {$extra > 0} { lappend problems "$extra pins that the block lacks" }
  check lef/pins [expr {![llength $problems]}] [string trim "[llength $ports] signal pins [join [lrange $problems 0 4] {, }]"]

  set problems {}
  foreach net {VDD VSS} type {POWER GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
      lappend problems "$net not a $type pin"
      continue
    }
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getWireShapeType] eq "STRIPE" && [[$wire getTechLayer] getName] in {M8 M9}} { incr straps }
      }
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        if {[[$box getTechLayer] getName] ni {M8 M9}} { lappend problems "$net shape on [[$box getTechLayer] getName]" }
      }
    }
    if {$shapes != $straps} { lappend problems "$net has $shapes shapes for $straps straps" }
  }
  check lef/supply [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems {, }] : "VDD and VSS on the M8 and M9 straps"}]

  set covered {}
  set problems {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    lappend covered $layer
    if {[$box xMin] > 0 || [$box yMin] > 0 || [$box xMax] < [$die dx] || [$box yMax] < [$die dy]} {
      lappend problems "$layer not over the whole outline"
    }
  }
  set covered [lsort -unique $covered]
  if {$covered ne {M1 M2 M3 M4 M5 M6 M7}} { lappend problems "obstructions on $covered" }
  check lef/obstructions [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems {, }] : "M1 to M7 over the outline"}]
  exit $failures
}

gds {
  # GDS READ-BACK
  # KLayout must find one top cell over the die and a layout for every master, the SRAMs
  # aside, which have none in the kit.
  set gds [view_file GDS_FILE $view_dir/$design.gds]
  require [list $database $gds]
  read_db $database
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set masters [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]]
  set script {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cells()[0].dbbox() if tops else db.DBox()
print(" ".join(tops))
print(f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
print(" ".join(cell.name for cell in layout.each_cell() if cell.is_empty()))
print(" ".join(cell.name for cell in layout.each_cell()))
  }
  if {[catch {exec -ignorestderr python3 -c $script $gds} result]} {
    check gds 0 "KLayout could not read $gds, its error is in this step's log"
    exit 1
  }
  lassign [split $result \n] tops box empty names
  set wanted_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [expr {$value / 1000.0}]}]
  set missing [lmap master $masters {expr {$master in $names ? [continue] : $master}}]
  set hollow [lmap cell $empty {expr {[string match fakeram* $cell] ? [continue] : $cell}}]
  check gds [expr {$tops eq $design && $box eq $wanted_box && ![llength $missing] && ![llength $hollow]}] \
    "top $tops, box $box, [llength $masters] masters, [llength $missing] missing [lrange $missing 0 2], [llength $hollow] empty [lrange $hollow 0 2]"
  exit $failures
}

netlist {
  # NETLIST, SPEF AND SDC READ-BACK
  # The written netlist, SPEF and SDC of one mode are read in OpenSTA as an integrator would
  # read them for flat timing, and must give the worst slacks that the database gave.
  set mode $::env(VIEW_MODE)
  set expected_file $report_dir/views_sdc_$mode.txt
  set sdc [view_file SDC_FILE $view_dir/${design}_$mode.sdc]
  set spef [view_file SPEF_FILE $spef]
  require [list $view_dir/$design.v $spef $sdc $expected_file]
  read_corner $corner
  sta::redirect_string_begin
  read_verilog $view_dir/$design.v
  link_design $design
  read_spef $spef
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  set warnings [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}]
  # cfg_clk is generated from the core_clk port with no path between them inside the block,
  # which OpenSTA reports on every read. That warning is expected.
  set warnings [lsearch -all -inline -not $warnings {*1062: generated clock cfg_clk source pin cfg_clk missing paths*}]
  check netlist/$mode [expr {![llength $warnings]}] "[llength $warnings] warnings while reading [join [lrange $warnings 0 2] {; }]"

  # Drivers of nets without a load have no wire and no parasitics, and don't count.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated -1
  if {[regexp {Found (\d+) unannotated drivers} $annotation]} {
    set unannotated 0
    foreach line [lsearch -all -inline [split $annotation \n] { *}] {
      set driver [string trim $line]
      set net [get_nets -quiet [expr {[llength [get_ports -quiet $driver]] ? $driver : [get_nets -quiet -of_objects [get_pins $driver]]}]]
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr unannotated }
    }
  }
  check spef/$mode [expr {$unannotated == 0}] "[expr {$unannotated < 0 ? "no annotation report" : "$unannotated loaded nets without parasitics"}]"

  set file [open $expected_file]
  set expected [read $file]
  close $file
  set read_back [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
  set matched 1
  foreach have $read_back want $expected {
    if {abs($have - $want) > 0.05e-12} { set matched 0 }
  }
  check sdc/$mode $matched [format "worst setup %.2f ps and hold %.2f ps, database %.2f and %.2f" \
    {*}[lmap value [concat $read_back $expected] {expr {$value * 1e12}}]]
  exit $failures
}

sdc {
  # SDC OF ONE MODE
  # The mode's SDC as written, with the budgets placed against this layout's tree, and the
  # worst slacks that the netlist read-back must find again.
  set mode $::env(VIEW_MODE)
  require [list $database $spef $root_dir/constraints/$mode.sdc]
  set_thread_count $threads
  read_corner $corner
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  source $root_dir/constraints/$mode.sdc
  foreach clock [all_clocks] { set_propagated_clock $clock }
  write_sdc -no_timestamp $view_dir/${design}_$mode.sdc.partial
  file rename -force $view_dir/${design}_$mode.sdc.partial $view_dir/${design}_$mode.sdc
  set file [open $report_dir/views_sdc_$mode.txt w]
  puts $file [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
  close $file
  check sdc/$mode/write 1 "$view_dir/${design}_$mode.sdc"
  exit 0
}

liberty {
  # MODEL READ-BACK
  # The model stands alone in a wrapper with the block's ports and takes the func SDC. With
  # the derates removed it must give the block's own port timing. With them, the difference
  # is what the model can't carry, because its setup and hold values are not derated.
  require [list $model $port_file $report_dir/views_wrapper.v]
  # The model is read first, because the first library sets the units of the session and
  # the SRAM libraries are in ns and pF. They are read for the SDC's derates only.
  sta::redirect_string_begin
  read_liberty $model
  foreach lib $macro_libs { read_liberty $lib }
  read_verilog $report_dir/views_wrapper.v
  link_design ${design}_wrapper
  set messages [sta::redirect_string_end]
  set warnings [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}]
  check liberty/read [expr {![llength $warnings]}] "[llength $warnings] warnings while reading [file tail $model]"

  drop_driving_cells
  set ::clock_tree_built 1
  source $root_dir/constraints/func.sdc
  foreach clock [all_clocks] { set_propagated_clock $clock }
  set file [open $port_file]
  set block_timing [read $file]
  close $file
  set ocv [port_timing [dict keys [dict get $block_timing nominal]]]
  unset_timing_derate
  set nominal [port_timing [dict keys [dict get $block_timing nominal]]]

  # The model gives one clock-to-output arc, from the latest path, so an output's early
  # arrival is not compared and counts only in the figures below. The resets are left out,
  # because their bound ignores the clock latency, which the model's arcs contain.
  set groups {step_in_* probe_* pt_in_* pt_out_* s_axil_* irq scan_*}
  set mismatches {}
  set compared 0
  set largest 0.0
  set largest_port -
  set summary {}
  dict for {name block_values} [dict get $block_timing nominal] {
    set group [lindex [lmap pattern $groups {expr {[string match $pattern $name] ? $pattern : [continue]}}] 0]
    if {$group eq ""} continue
    set direction [get_property [get_ports $name] direction]
    foreach have [dict get $nominal $name] want $block_values ocv_have [dict get $ocv $name] ocv_want [dict get $block_timing ocv $name] index {0 1 2 3} {
      if {($have eq "-") != ($want eq "-")} {
        lappend mismatches "$name timed on one side only"
        continue
      }
      if {$have eq "-"} continue
      if {$direction eq "input" || $index % 2 == 0} {
        incr compared
        set difference [expr {abs($have - $want)}]
        if {$difference > $largest} {
          set largest $difference
          set largest_port $name
        }
        if {$difference > $model_tolerance} { lappend mismatches [format "%s %.1f ps" $name $difference] }
      }
      set check [expr {$index % 2 ? "hold" : "setup"}]
      set gap [optimism $direction $index $ocv_have $ocv_want]
      if {![dict exists $summary $group $check] || $gap > [dict get $summary $group $check]} { dict set summary $group $check $gap }
    }
  }
  check liberty/ports [expr {$compared > 0 && ![llength $mismatches]}] \
    [string trim [format "%d figures, largest difference %.2f ps (%s) without derates, %d over %.1f ps %s" $compared \
      $largest $largest_port [llength $mismatches] $model_tolerance [join [lrange $mismatches 0 4] {, }]]]
  foreach group $groups {
    if {![dict exists $summary $group]} continue
    puts [format "views: %-5s %-10s with OCV the model reads up to %6.1f ps better at setup and %6.1f ps at hold" \
      $corner $group [dict get $summary $group setup] [dict get $summary $group hold]]
  }
  exit $failures
}

write {
  require [list $database]
  set_thread_count $threads
  read_corner $corner
  read_db $database
  set block [ord::get_db_block]

  # PARASITICS
  # ASAP7 has one set of extraction rules, so the database is extracted once and each
  # corner's SPEF is a hard link to that extraction. The report scripts read it under the
  # block's name.
  set extraction $view_dir/$design.spef
  if {![file exists $extraction] || [file mtime $extraction] < [file mtime $database]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $extraction.partial
    file rename -force $extraction.partial $extraction
  }
  file delete $spef
  file link -hard $spef $extraction
  read_spef $spef

  # BLOCK PORT TIMING
  drop_driving_cells
  set ::clock_tree_built 1
  source $root_dir/constraints/func.sdc
  foreach clock [all_clocks] { set_propagated_clock $clock }

  # Ports that reach no cell, the unread address bits, are left out.
  set names [lmap bterm [signal_ports $block] {
    expr {[$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]] ? [continue] : [$bterm getName]}
  }]
  dict set port_timing ocv [port_timing $names]
  unset_timing_derate
  dict set port_timing nominal [port_timing $names]
  set file [open $port_file w]
  puts $file $port_timing
  close $file

  # TIMING MODEL
  # The model writer sets the port loads aside, but parasitics that were reduced with a load
  # keep it, which counted the 5 fF twice in every clock-to-output arc (about 14 ps at SS).
  # The loads are cleared and the SPEF is read again before the model is written.
  set_load 0 [all_outputs]
  read_spef $spef
  write_timing_model -library_name ${design}_$corner -cell_name $design $model.partial
  file rename -force $model.partial $model

  # WRAPPER
  # The model's cell under a top of its own, for reading the model alone.
  set buses {}
  foreach bterm [signal_ports $block] {
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      set high [expr {[dict exists $buses $bus] ? max($bit, [lindex [dict get $buses $bus] 1]) : $bit}]
      dict set buses $bus [list $direction $high]
    } else {
      dict set buses $name [list $direction -1]
    }
  }
  set file [open $report_dir/views_wrapper.v w]
  puts $file "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
  dict for {name port} $buses {
    lassign $port direction high
    puts $file "  $direction [expr {$high < 0 ? "" : "\[$high:0\] "}]$name;"
  }
  puts $file "  $design u_$design ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
  puts $file "endmodule"
  close $file

  if {$corner eq "SS"} {
    # ABSTRACT
    # pdngen makes pins of the M9 straps only. The M8 straps are made pins as well, in this
    # session only, so that the top can reach the grid on either layer.
    foreach net {VDD VSS} {
      set bterm [$block findBTerm $net]
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE" || [[$wire getTechLayer] getName] ne "M8"} continue
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
          $bpin setPlacementStatus FIRM
        }
      }
    }
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.partial

    # The bloated abstract obstructs every layer that holds a shape. Only the obstructions on
    # M1 to M7 are kept, so that M8 and M9 hold nothing but the supply pins.
    set file [open $view_dir/$design.lef.partial]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set section ""
    set keep 1
    foreach line $lines {
      set words [string trim $line]
      if {$words eq "OBS"} { set section obs }
      if {$section eq "obs" && [regexp {^LAYER (\S+) ;} $words -> layer]} {
        set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
      }
      if {$section eq "obs" && $words eq "END"} {
        set section ""
        set keep 1
      }
      if {$keep} { lappend kept $line }
    }
    set file [open $view_dir/$design.lef w]
    puts -nonewline $file [join $kept \n]
    close $file
    file delete $view_dir/$design.lef.partial

    # GDS, NETLIST AND DEF
    foreach suffix {v gds def} {
      file copy -force $build_dir/6_final.$suffix $view_dir/$design.$suffix
    }

    # SDC
    foreach mode {func shift} {
      read_back openroad sdc $mode
    }
  }

  # READ-BACK
  read_back sta liberty
  if {$corner eq "SS"} {
    read_back openroad lef
    foreach mode {func shift} {
      read_back sta netlist $mode
    }

    read_back openroad gds
  }

  puts "views: $corner [expr {$failures ? "$failures checks failed" : "written and read back"}]"
  exit [expr {$failures > 0}]
}

default {
  error "unknown VIEW_STEP $step"
}
}
