source [file join [file dirname [info script]] setup.tcl]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/6_final.odb"}]
set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$build_dir/spares.txt"}]
set reach 30.0
set tie_master [lindex $tie_low 0]

# A rule prints its first ten failures and counts the rest.
set failures {}
set printed {}
proc fail {rule text} {
  if {[dict exists $::printed "$rule $text"]} return
  dict set ::printed "$rule $text" 1
  dict incr ::failures $rule
  if {[dict get $::failures $rule] <= 10} {
    puts "spares: FAIL $rule $text"
  }
}

proc finish {} {
  dict for {rule count} $::failures {
    if {$count > 10} { puts "spares: FAIL $rule [expr {$count - 10}] more" }
  }
  if {[dict size $::failures]} {
    set total [expr [join [dict values $::failures] +]]
    puts "spares: FAIL $total [expr {$total == 1 ? "finding" : "findings"}] ([join [dict keys $::failures] {, }])"
    exit 1
  }
}

foreach {kind file} [list database $database list $spare_list] {
  if {![file readable $file]} {
    fail input "no $kind $file"
  }
}
finish

# SPARE LIST
# Groups in list order, each with its cells {name master clock}. The tie cell is not listed,
# since every group has exactly one, named after the group.
set groups {}
set listed {}
set in [open $spare_list]
set line_number 0
while {[gets $in line] >= 0} {
  incr line_number
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[catch {llength $line} fields]} {
    set fields 0
  }
  set kind [expr {$fields ? [lindex $line 0] : ""}]
  if {$kind eq "group" && $fields >= 3 && ![dict exists $groups [lindex $line 1]]} {
    dict set groups [lindex $line 1] {}
  } elseif {$kind eq "cell" && $fields == 5 && [dict exists $groups [lindex $line 1]]} {
    lassign $line kind group name master clock
    if {![string match "${group}_*" $name] || [dict exists $listed $name]} {
      fail input "line $line_number of $spare_list: cell $name is repeated or not named after $group"
      continue
    }
    dict lappend groups $group [list $name $master $clock]
    dict set listed $name $group
  } else {
    fail input "line $line_number of $spare_list not understood: $line"
  }
}
close $in
if {![dict size $groups]} {
  fail input "no groups in $spare_list"
}
finish

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# CELLS AND MASTERS
set expected {}
set found {}
set present 0
set complete {}
set flops {}
foreach group [dict keys $groups] {
  dict set groups $group [linsert [dict get $groups $group] 0 [list ${group}_tie $tie_master -]]
  set missing {}
  set whole 1
  foreach cell [dict get $groups $group] {
    lassign $cell name master clock
    dict incr expected $master
    if {$clock ne "-"} { dict lappend flops $clock $name }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
      set whole 0
      continue
    }
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
      fail master "$name is $actual, listed $master"
      set whole 0
    }
    if {![$inst isPlaced]} {
      fail placed "$name is not placed"
      set whole 0
    }
  }
  if {[llength $missing] < [llength [dict get $groups $group]]} { incr present }
  if {[llength $missing]} {
    fail group "$group lacks [llength $missing] of [llength [dict get $groups $group]] cells ([join [lrange $missing 0 2] { }][expr {[llength $missing] > 3 ? " ..." : ""}])"
  }
  if {$whole} { lappend complete $group }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  dict incr found [[$inst getMaster] getName]
  if {[dict exists $listed $name]} continue
  if {[regexp {^(.*)_tie$} $name -> group] && [dict exists $groups $group]} continue
  fail unlisted "$name ([[$inst getMaster] getName]) is not in $spare_list"
}

# COUNTS BY CELL TYPE
puts [format "spares: %-22s %6s %9s" master listed database]
foreach master [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
  set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
  set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  puts [format "spares: %-22s %6d %9d" $master $want $have]
  if {$want != $have} {
    fail count "$master $have in the database, $want listed"
  }
}

# SCAN CHAIN NETS
# A chain net is followed back from each SI pin of the design and each scan output, through
# buffers, to the flop or port that drives it. The enable tree runs from scan_en through
# buffers and inverters.
set chain_nets {}
set ends {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend ends [[$inst findITerm SI] getNet]
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { lappend ends [$bterm getNet] }
}
foreach net $ends {
  while {$net ne "NULL" && ![dict exists $chain_nets [$net getName]]} {
    dict set chain_nets [$net getName] 1
    lassign [net_driver $net] kind driver
    if {$kind ne "pin" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set scan_enable [$block findBTerm scan_en]
set pending [expr {$scan_enable eq "NULL" ? {} : [list [$scan_enable getNet]]}]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $chain_nets [$net getName]]} continue
  dict set chain_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend pending [$output getNet] }
      }
    }
  }
}
if {![dict size $chain_nets]} {
  fail scan "no scan chain found"
}

# The clock port behind a spare flop's clock pin, through buffers and inverters only.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list port $driver]
    }
    if {$kind eq ""} {
      return [list fault "net [$net getName] has no driver"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [list fault "passes [$inst getName] ($master)"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list fault "is open or loops"]
}

# TIES, CLOCKS AND OUTPUTS
# Every input of a group but the flops' clocks sits on the net of the group's own tie cell,
# which no other pin drives and which holds only that group's inputs.
set tie_pin [lindex $tie_low 1]
dict for {group cells} $groups {
  set members [lmap cell $cells {lindex $cell 0}]
  set tie [$block findInst ${group}_tie]
  set tie_output [expr {$tie eq "NULL" ? "NULL" : [$tie findITerm $tie_pin]}]
  set tie_net [expr {$tie_output eq "NULL" ? "NULL" : [$tie_output getNet]}]
  if {$tie_net ne "NULL"} {
    if {[llength [$tie_net getBTerms]]} {
      fail tie "[$tie_net getName] of $group reaches a port"
    }
    foreach other [$tie_net getITerms] {
      if {$other eq $tie_output} continue
      if {![$other isInputSignal] || [[$other getInst] getName] ni $members} {
        fail tie "[$tie_net getName] of $group also reaches [pin_name $other]"
      }
    }
    if {![$tie_net isDoNotTouch]} {
      fail dont_touch "net [$tie_net getName]"
    }
  } elseif {$tie ne "NULL"} {
    fail tie "${group}_tie drives no net"
  }

  foreach cell $cells {
    lassign $cell name master clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set pin [pin_name $iterm]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$iterm eq $tie_output || $net eq "NULL"} continue
        set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$others} {
          fail output "$pin drives $others other pins on [$net getName]"
        }
      } elseif {[$iterm isInputSignal] && $clock ne "-" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lassign [clock_source $iterm] kind source
        if {$kind eq "fault"} {
          fail clock "$pin $source"
        } elseif {$source ne $clock} {
          fail clock "$pin reaches $source, listed $clock"
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          fail tie "$pin is unconnected"
        } elseif {$tie_net eq "NULL" || $net ne $tie_net} {
          lassign [net_driver $net] kind driver
          set source [expr {$kind eq "pin" ? [pin_name $driver] : $kind eq "port" ? "port $driver" : "no pin"}]
          fail tie "$pin is on [$net getName], driven by $source"
        }
      }
    }

    if {$clock eq "-" && ![$inst isDoNotTouch]} {
      fail dont_touch "$name"
    }
    if {$clock ne "-"} {
      foreach scan_pin {SI SE QN} {
        set iterm [$inst findITerm $scan_pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $chain_nets [[$iterm getNet] getName]]} {
          fail scan "$name/$scan_pin is on chain net [[$iterm getNet] getName]"
        }
      }
    }
  }
}

# REACH OF THE REGISTERS
# Distance from each register's centre to the centroid of the nearest complete group.
set centroids {}
foreach group $complete {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell [dict get $groups $group] {
    lassign [centre [$block findInst [lindex $cell 0]]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength [dict get $groups $group]]
  lappend centroids [list $group [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set registers 0
set worst {0.0 - -}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} continue
  incr registers
  lassign [centre $inst] x y
  set nearest {inf - -}
  foreach entry $centroids {
    lassign $entry group group_x group_y
    set distance [expr {hypot($group_x - $x, $group_y - $y)}]
    if {$distance < [lindex $nearest 0]} { set nearest [list $distance [$inst getName] $group] }
  }
  if {[lindex $nearest 0] > [lindex $worst 0]} { set worst $nearest }
  if {[lindex $nearest 0] > $reach} {
    fail reach [format "%s is %.1f um from the nearest complete group %s" [$inst getName] [lindex $nearest 0] [lindex $nearest 2]]
  }
}
if {!$registers} {
  fail reach "no registers in $database"
}

# SUMMARY
set cell_count [expr [join [lmap {group cells} $groups {llength $cells}] +]]
puts [format "spares: groups %d listed, %d in the database, %d complete, %d cells with ties" \
  [dict size $groups] $present [llength $complete] $cell_count]
puts [format "spares: flops %s, kept off %d scan chain nets" [join [lmap {clock names} $flops {list [llength $names] $clock}] ", "] [dict size $chain_nets]]
puts [format "spares: largest distance %.1f um, register %s, group %s" {*}$worst]
finish
puts [format "spares: PASS %d groups, %d cells, %d registers within %.0f um of a complete group" \
  [dict size $groups] $cell_count $registers $reach]
