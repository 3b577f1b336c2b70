source [file join [file dirname [info script]] setup.tcl]

# SESSION
# Both corners are loaded, so repair sees setup at SS and hold at FF together. The macros
# have one typical view, which serves both.
set_thread_count $threads
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/3_place.odb
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use *_ASAP7_75t_R]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root_dir/constraints/func.sdc"}]
set ::clock_tree_built 0
source $sdc_file

# TREE SETTINGS
# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M4 to M7, and
# M5 (19 ohm/um) stands for it.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_buffer BUFx12_ASAP7_75t_L

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well ahead of the
# registers around them. Their clock pins are taken off before the tree is built and hung
# on leaf nets of the register tree afterwards.
set sram_clocks {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory"]] {
  if {![get_property $pin is_register_clock]} continue
  set iterm [sta::sta_to_db_pin $pin]
  lappend sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "clock: [llength $sram_clocks] SRAM clock pins taken off before the tree"

# TREE
clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# SRAMS ON LEAF NETS
# A leaf net is one that reaches register clock pins. The search stays behind the SRAM's own
# clock gate, so the macro keeps its gating.
proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set leaf 1
      } elseif {[is_tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# REGISTERS ON BRANCH NETS
# The builder can leave a register on a net that also drives tree buffers. In the refit's
# tree (R12N) one flop hung on a level-six branch net whose buffers spread over 77 um, and its
# clock pin slew was 77.1 ps at TT against the 60 ps limit. Each such register moves to the leaf
# net below that branch whose driver is nearest, so that it keeps its gating. Clock gates
# stay where the builder put them.
proc branch_registers {} {
  set moved 0
  foreach net [$::block getNets] {
    set registers {}
    set below {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"
          && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend registers $iterm
      } elseif {[is_tree_cell $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
        # The builder's dummy loads (clkload) drive nothing and don't count.
        lappend below [[$inst findITerm Y] getNet]
      }
    }
    if {![llength $registers] || ![llength $below]} continue
    set leaves {}
    foreach output $below { lappend leaves {*}[leaf_nets $output] }
    if {![llength $leaves]} {
      error "clock: [$net getName] drives registers and buffers but no leaf below it"
    }
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_distance 1e30
      foreach leaf $leaves {
        lassign [driver_location $leaf] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "clock: register %s moved from branch %s to leaf %s, driver %.1f um away" \
        [[$iterm getInst] getName] [$net getName] [$best getName] [expr {$best_distance / $::dbu}]]
    }
  }
  puts "clock: $moved registers moved from branch nets to leaves"
}

# The timer's names carry no escapes
proc sta_name {name} {
  return [string map {\\ {}} $name]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
  return [list $x $y]
}

# An SRAM clock pin loads its leaf with 25 fF, about fifty flops, so each SRAM takes a leaf
# of its own where its gate has enough of them, and the leaf buffer is upsized to keep the
# clock pin slew under 60 ps at TT.
branch_registers

set sram_leaf_buffer BUFx16f_ASAP7_75t_L
set used_leaves {}
foreach entry $sram_clocks {
  lassign $entry iterm original
  lassign [$iterm getAvgXY] found x y
  set best $original
  set best_distance 1e30
  set leaves [leaf_nets $original]
  set free [lmap net $leaves {expr {[$net getId] in $used_leaves ? [continue] : $net}}]
  if {[llength $free]} { set leaves $free }
  foreach net $leaves {
    lassign [driver_location $net] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  lappend used_leaves [$best getId]
  set driver [driver_of $best]
  if {$driver ne "" && [is_tree_cell $driver]} {
    replace_cell [sta_name [$driver getName]] $sram_leaf_buffer
  }
  puts [format "clock: %s on %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance == 1e30 ? 0 : $best_distance / $dbu}]]
}

foreach clock [all_clocks] { set_propagated_clock $clock }
estimate_parasitics -placement

# GROUP BALANCE
# core_clk and cfg_clk come from two ports with aligned edges and are timed as one
# synchronous pair, so both trees are balanced together. A group is the set of registers
# behind one clock gate, the ungated registers of core_clk, or all of cfg_clk. Every group
# whose mean arrival at SS is early gets buffers ahead of it, each sized by trial, until all
# means are within the tolerance of the latest group. fab_clk has no partner and keeps its tree.
set pad_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
                 BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set balance_tolerance 3.0
set balanced_clocks {core_clk cfg_clk}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# The clock gate nearest above a register, or the clock itself
proc group_of {iterm clock} {
  set net [$iterm getNet]
  while {[set inst [driver_of $net]] ne ""} {
    if {[is_gate $inst]} { return [$inst getName] }
    if {![is_tree_cell $inst]} break
    set net [[$inst findITerm A] getNet]
  }
  return $clock
}

proc has_gate {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_gate $inst]} { return 1 }
    if {[is_tree_cell $inst] && [has_gate [[$inst findITerm Y] getNet]]} { return 1 }
  }
  return 0
}

# Nets ahead of the ungated registers of a clock and of nothing else. A buffer whose subtree
# holds no gate gives its output net.
proc ungated_entries {net} {
  set entries {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_gate $inst] || ![is_tree_cell $inst]} continue
    set output [[$inst findITerm Y] getNet]
    if {[has_gate $output]} {
      lappend entries {*}[ungated_entries $output]
    } else {
      lappend entries [$output getName]
    }
  }
  return $entries
}

# A pad goes on the output net of the group's gate, or on the nets above its ungated
# registers, and takes every load of that net.
proc group_entries {group} {
  global block
  set gate [$block findInst $group]
  if {$gate ne "NULL"} {
    return [list [[[$gate findITerm GCLK] getNet] getName]]
  }
  return [ungated_entries [[$block findBTerm $group] getNet]]
}

# The last few ps are taken by resizing the pads already ahead of a group.
proc trim_pads {group pins target mean} {
  global block pad_buffers
  set pads {}
  foreach net [group_entries $group] {
    foreach iterm [[$block findNet $net] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clock_pad* [$inst getName]]} {
        lappend pads [$inst getName]
      }
    }
  }
  if {![llength $pads]} { return $mean }
  set best_cell [[[$block findInst [lindex $pads 0]] getMaster] getName]
  foreach cell $pad_buffers {
    foreach name $pads { replace_cell $name $cell }
    set trial [group_mean $pins]
    if {abs($target - $trial) < abs($target - $mean)} {
      set best_cell $cell
      set mean $trial
    }
  }
  foreach name $pads { replace_cell $name $best_cell }
  return $mean
}

proc group_mean {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {clock corners} $arrival { set total [expr {$total + [dict get $corners SS]}] }
  }
  return [expr {1e12 * $total / [llength $pins]}]
}

set groups {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} continue
  set clock [get_name [get_property $pin clocks]]
  if {$clock ni $balanced_clocks} continue
  dict lappend groups [group_of [sta::sta_to_db_pin $pin] $clock] $pin
}

proc report_groups {stage} {
  global groups
  dict for {group pins} $groups {
    puts [format "clock: %s %-40s %5d registers, mean arrival %.1f ps at SS" $stage $group [llength $pins] [group_mean $pins]]
  }
}
report_groups before

# Pads ahead of one group change the load on nets that others share, so the pass is repeated
# until no group needs another pad. Pads are inserted, resized and removed through the
# resizer only, which keeps the parasitics current. A fresh estimate_parasitics between such
# edits makes the next insertion or removal stop with EST-0104.
proc balance_groups {} {
  global groups pad_buffers balance_tolerance block dbu
  for {set pass 0} {$pass < 4} {incr pass} {
    set target [tcl::mathfunc::max {*}[lmap {group pins} $groups {group_mean $pins}]]
    set padded 0
    dict for {group pins} $groups {
      set mean [group_mean $pins]
      for {set pad 0} {$pad < 16 && $target - $mean > $balance_tolerance} {incr pad} {
        set pads {}
        foreach net [group_entries $group] {
          lassign [[driver_of [$block findNet $net]] getLocation] x y
          set inst [insert_buffer -net $net -buffer_cell [lindex $pad_buffers 0] \
            -buffer_name clock_pad -net_name clock_pad_net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
          lappend pads [get_full_name $inst]
        }
        if {![llength $pads]} break
        set best_cell ""
        set best_mean $mean
        foreach cell $pad_buffers {
          foreach name $pads { replace_cell $name $cell }
          set trial [group_mean $pins]
          if {abs($target - $trial) < abs($target - $best_mean)} {
            set best_cell $cell
            set best_mean $trial
          }
        }
        if {$best_cell eq ""} {
          remove_buffers $pads
          set mean [trim_pads $group $pins $target $mean]
          break
        }
        foreach name $pads { replace_cell $name $best_cell }
        set mean $best_mean
        incr padded
      }
    }
    puts "clock: balance pass $pass, $padded pads"
    if {!$padded} break
  }
}

# The pads are placed on top of their loads, and legalizing them moves the arrivals a little,
# so the groups are balanced once more after it.
balance_groups
detailed_placement
balance_groups
report_groups after

# CONSTRAINTS ON THE TREE
# Port budgets now count from the mean arrival at the port registers.
set ::clock_tree_built 1
source $sdc_file
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

# TIMING REPAIR
# Hold is fixed with a margin for the difference between estimated and extracted parasitics.
# Every SRAM input needs 50 ps of hold, which takes several buffers each. The HB delay cells
# give that delay in less area and are freed from the xp ban for this step alone.
repair_design
repair_timing -setup -repair_tns 100
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
detailed_placement

# Legalizing thousands of hold buffers moves some of them off their paths, so hold is
# repaired once more on the legal placement.
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build_dir/4_cts.odb
