# Each stretch of rail keeps one via stack to M5, its leftmost, and each M5
# strap keeps its lowest and highest, so that a row's current runs along the
# rail to one end while the grid stays in one piece. The via array between
# the M1 and M2 rails is cut down to one via at that stack, so the current
# runs on M1 alone. The SRAM's own vias to M5 are kept.
read_db $::env(IR_BAD_IN)
set block [ord::get_db_block]

proc via_name {box} {
  if {[$box getTechVia] ne "NULL"} { return [[$box getTechVia] getName] }
  return [[$box getBlockVia] getName]
}

proc centre {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc middle {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set via12 [[ord::get_db_tech] findVia VIA12]
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {

    # stacks by strap, and the stretches of rail on M2
    set rows {}
    set lowest {}
    set highest {}
    set rails {}
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M2"} { lappend rails [list [$box xMin] [$box xMax] [middle $box]] }
        continue
      }
      if {![string match VIA34* [via_name $box]]} continue
      set x [centre $box]
      set y [middle $box]
      dict lappend rows $y $x
      if {![dict exists $lowest $x] || $y < [dict get $lowest $x]} { dict set lowest $x $y }
      if {![dict exists $highest $x] || $y > [dict get $highest $x]} { dict set highest $x $y }
    }
    set kept {}
    set ends {}
    dict for {x y} $lowest { dict set kept "$x $y" 1 }
    dict for {x y} $highest { dict set kept "$x $y" 1 }
    foreach rail $rails {
      lassign $rail left right y
      set first ""
      foreach row [dict keys $rows] {
        if {abs($row - $y) > 10} continue
        foreach x [dict get $rows $row] {
          if {$x >= $left && $x <= $right && ($first eq "" || $x < [lindex $first 0])} { set first [list $x $row] }
        }
      }
      if {$first ne ""} {
        dict set kept [join $first] 1
        dict set ends $y [lindex $first 0]
      }
    }

    # shapes of the other stacks
    set stacks {}
    dict for {y xs} $rows {
      foreach x $xs {
        if {![dict exists $kept "$x $y"]} { lappend stacks [list $x $y] }
      }
    }
    foreach box [$swire getWires] {
      if {[$box isVia] && [string match via1_* [via_name $box]]} {
        set y [middle $box]
        set x ""
        dict for {rail end} $ends {
          if {abs($rail - $y) <= 10 && $end >= [$box xMin] && $end <= [$box xMax]} { set x $end }
        }
        if {$x ne ""} {
          odb::dbSBox_create $swire $via12 $x $y [$box getWireShapeType]
          odb::dbSBox_destroy $box
          incr removed
        }
        continue
      }
      if {[$box isVia]} {
        if {![regexp {^VIA(23|34|45)} [via_name $box]]} continue
      } elseif {[[$box getTechLayer] getName] ne "M3"} {
        continue
      }
      foreach stack $stacks {
        lassign $stack x y
        if {[centre $box] == $x && abs([middle $box] - $y) <= 10} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
if {$removed == 0} { error "thin_grid: no via stack removed" }
puts "thin_grid: $removed shapes removed or replaced"
write_db $::env(IR_BAD_OUT)
