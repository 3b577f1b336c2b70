# Shared by the ECO's routing stage (eco_route.tcl) and its check after the splice (eco_splice.tcl).

# Net names, one a line, as a dict; a missing file is empty. Names keep their backslashes.
proc read_names {path} {
  set names {}
  if {![file exists $path]} { return $names }
  set file [open $path]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} { dict set names $name 1 }
  }
  close $file
  return $names
}

# Appends net names to a list file.
proc add_names {path names} {
  set file [open $path a]
  foreach name $names { puts $file $name }
  close $file
}

# The shapes of a wire: segments and vias from its paths, and the router's patches, which the
# paths leave out, from its opcodes. Each is a layer or via, and a box or a via's origin.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        lappend shapes [list via [expr {$via ne "NULL" ? $via : [$shape getVia]}] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {0 0}
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode == 4 || $opcode == 5} { set point [lrange [$decoder getPoint] 0 1] }
    if {$opcode == 8} {
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx0 dy0 dx1 dy1
      lassign $point x y
      lappend shapes [list box [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }
  return $shapes
}

# The keep-out for a marker of the check after the splice, in database units. When one of the
# marker's held nets has a shape on the marker's layer that ends at a side of the marker box,
# that shape's corner or line end is what the router could not judge, and the keep-out is a
# slab of the box along that side, $slab thick and at least $slab long: the router then keeps
# its ordinary spacing from a shape that stands $slab further out, which is what the corner
# spacing (20 nm against 18 nm on M2 and M3) and the end-of-line rules ask for. Otherwise the
# keep-out is the marker box, at least a minimum width on each side.
proc marker_keepout {block layer held x0 y0 x1 y1 slab} {
  set half [expr {[$layer getWidth] / 2}]
  foreach name $held {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
      set boxes {}
      if {[lindex $shape 0] eq "box"} {
        lassign $shape - shape_layer sx0 sy0 sx1 sy1
        if {[$shape_layer getName] eq [$layer getName]} { lappend boxes [list $sx0 $sy0 $sx1 $sy1] }
      } else {
        lassign $shape - via vx vy
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] eq [$layer getName]} {
            lappend boxes [list [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
              [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]]
          }
        }
      }
      foreach box $boxes {
        lassign $box sx0 sy0 sx1 sy1
        set overlap_y [expr {$sy0 <= $y1 && $sy1 >= $y0}]
        set overlap_x [expr {$sx0 <= $x1 && $sx1 >= $x0}]
        set cy [expr {($y0 + $y1) / 2}]
        set cx [expr {($x0 + $x1) / 2}]
        set ly [expr {max($slab, $y1 - $y0) / 2}]
        set lx [expr {max($slab, $x1 - $x0) / 2}]
        if {$overlap_y && $sx1 == $x0} { return [list $x0 [expr {$cy - $ly}] [expr {$x0 + $slab}] [expr {$cy + $ly}]] }
        if {$overlap_y && $sx0 == $x1} { return [list [expr {$x1 - $slab}] [expr {$cy - $ly}] $x1 [expr {$cy + $ly}]] }
        if {$overlap_x && $sy1 == $y0} { return [list [expr {$cx - $lx}] $y0 [expr {$cx + $lx}] [expr {$y0 + $slab}]] }
        if {$overlap_x && $sy0 == $y1} { return [list [expr {$cx - $lx}] [expr {$y1 - $slab}] [expr {$cx + $lx}] $y1] }
      }
    }
  }
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  set hx [expr {max($half, ($x1 - $x0) / 2)}]
  set hy [expr {max($half, ($y1 - $y0) / 2)}]
  return [list [expr {$cx - $hx}] [expr {$cy - $hy}] [expr {$cx + $hx}] [expr {$cy + $hy}]]
}
