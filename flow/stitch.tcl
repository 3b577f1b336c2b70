# SCAN CHAINS
# Eight chains: 0 to 5 on core_clk, cut into six slices of equal count from west to east,
# 6 on cfg_clk and 7 on fab_clk. Each chain runs from its scan_in pin to the nearest flop
# and on to the nearest flop not yet taken, and its last flop drives scan_out in place of the
# RTL's tie-low. SDFH has QN only, so the chains invert at every flop.
#
# The refit keeps the base's netlist, scan connections included ([frozen] logic of its
# sign-off configuration). With SCAN_ORDER_DB set to the base's placed database, the chains
# take that database's flops in its order instead, and no flop is chosen by location. R12N,
# stitched by its own locations, had 14,936 scan inputs that differed from the base.
set block [ord::get_db_block]
set order_db [expr {[info exists ::env(SCAN_ORDER_DB)] ? $::env(SCAN_ORDER_DB) : ""}]

# The flop whose SI a net reaches, through the buffers that repair put on the chain
proc chain_next {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Flop names of each chain of another database, from scan_in to scan_out
proc chain_order {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set other [[$db getChip] getBlock]
  set order {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$other findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "scan: $file has no net on scan_in\[$chain\]"
    }
    set names {}
    set seen {}
    set inst [chain_next [$bterm getNet]]
    while {$inst ne ""} {
      if {[dict exists $seen [$inst getName]]} {
        error "scan: chain $chain of $file loops at [$inst getName]"
      }
      dict set seen [$inst getName] 1
      lappend names [$inst getName]
      set inst [chain_next [[$inst findITerm QN] getNet]]
    }
    lappend order $names
  }
  odb::dbDatabase_destroy $db
  return $order
}

set flops {core_clk {} cfg_clk {} fab_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    error "[$inst getName] is clocked from $port"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y]
}

# Six slices of the core_clk flops, equal within one flop.
set chains {}
set core [lsort -integer -index 1 [dict get $flops core_clk]]
set count [llength $core]
for {set chain 0} {$chain < 6} {incr chain} {
  lappend chains [lrange $core [expr {$chain * $count / 6}] [expr {($chain + 1) * $count / 6 - 1}]]
}
lappend chains [dict get $flops cfg_clk] [dict get $flops fab_clk]

# The other database's chains, held to the same set of flops. Chain membership is that
# database's too, since slices cut by this placement's locations would differ.
if {$order_db ne ""} {
  set members {}
  foreach own $chains {
    foreach entry $own { dict set members [[lindex $entry 0] getName] 1 }
  }
  set ordered {}
  set chain 0
  foreach names [chain_order $order_db] {
    set entries {}
    foreach name $names {
      if {![dict exists $members $name]} {
        error "scan: $name of chain $chain in $order_db is not a scan flop here, or is on two chains"
      }
      dict unset members $name
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      lappend entries [list $inst $x $y]
    }
    lappend ordered $entries
    incr chain
  }
  if {[dict size $members]} {
    error "scan: [dict size $members] scan flops here are on no chain of $order_db, first [lindex [dict keys $members] 0]"
  }
  set chains $ordered
  puts "scan: chain order of $order_db"
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Tie cells and buffers that drove the scan outputs and now drive nothing.
proc remove_dangling {net} {
  while {[$net getBTerms] eq "" && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
    set input [$inst findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$upstream eq "NULL"} return
    set net $upstream
  }
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set left [lindex $chains $chain]
  if {![llength $left]} {
    error "scan chain $chain has no flops"
  }
  set pin [[$block findBTerm scan_in\[$chain\]] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set net [port_net scan_in\[$chain\]]
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry [expr {$order_db eq "" ? $left : {}}] {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} { set best_distance $distance; set best $index }
      incr index
    }
    lassign [lindex $left $best] inst x y
    set left [lreplace $left $best $best]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL"} {
    remove_dangling $old
  }
  lappend lengths [llength [lindex $chains $chain]]
}
puts "scan: chain lengths $lengths"
