namespace eval gresik_environment {
  variable rule_name gresik_trunk
}

proc gresik_environment::trunk_nets {block} {
  variable rule_name
  set nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $rule_name} {
      lappend nets $net
    }
  }
  return $nets
}

proc gresik_environment::partition_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# supply straps per layer, long side along the layer
proc gresik_environment::strap_boxes {block} {
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        # rails are too thin and far below to matter on the clock layers
        if {max($width, $height) < 4 * min($width, $height)} continue
        dict lappend straps [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $straps
}

# A guide is one gcell wide across its run, so its centre line is the long
# side less one gcell. Square guides only join layers.
proc gresik_environment::guide_runs {net} {
  set runs {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set layer [[$guide getLayer] getName]
    if {$width > $height} {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend runs [list $layer [expr {[$box xMin] + $height / 2}] $y [expr {[$box xMax] - $height / 2}] $y]
    } elseif {$height > $width} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend runs [list $layer $x [expr {[$box yMin] + $width / 2}] $x [expr {[$box yMax] - $width / 2}]]
    }
  }
  return $runs
}

# square guides, where a global route changes layer
proc gresik_environment::guide_vias {net} {
  set count 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMax] - [$box xMin] == [$box yMax] - [$box yMin]} {
      incr count
    }
  }
  return $count
}

# routed centre lines and the via count of a net
proc gresik_environment::wire_runs {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list {} 0]
  }
  set runs {}
  set vias 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      incr vias
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last} {
        lappend runs [list [[$decoder getLayer] getName] {*}$last {*}$point]
      }
      set last $point
    }
  }
  return [list $runs $vias]
}

proc gresik_environment::overlap {low high from to} {
  return [expr {max(0, min($high, $to) - max($low, $from))}]
}

# Lengths in um of runs per layer: in all, over partitions, and beside a
# supply strap of the same layer whose near edge is within reach of the
# centre line. Runs across the layer's straps count as never beside one.
proc gresik_environment::measure {runs partitions straps reach units} {
  set result {}
  foreach run $runs {
    lassign $run layer x0 y0 x1 y1
    set horizontal [expr {$y0 == $y1}]
    if {$horizontal} {
      set low [expr {min($x0, $x1)}]; set high [expr {max($x0, $x1)}]; set at $y0
    } else {
      set low [expr {min($y0, $y1)}]; set high [expr {max($y0, $y1)}]; set at $x0
    }
    set length [expr {$high - $low}]
    set over 0
    foreach box $partitions {
      lassign $box bx0 by0 bx1 by1
      if {$horizontal && $at >= $by0 && $at <= $by1} {
        set over [expr {$over + [overlap $low $high $bx0 $bx1]}]
      } elseif {!$horizontal && $at >= $bx0 && $at <= $bx1} {
        set over [expr {$over + [overlap $low $high $by0 $by1]}]
      }
    }
    set beside {}
    if {[dict exists $straps $layer]} {
      foreach box [dict get $straps $layer] {
        lassign $box sx0 sy0 sx1 sy1
        if {$horizontal && $sx1 - $sx0 > $sy1 - $sy0} {
          set gap [expr {$at < $sy0 ? $sy0 - $at : ($at > $sy1 ? $at - $sy1 : 0)}]
          if {$gap <= $reach} { lappend beside [list $sx0 $sx1] }
        } elseif {!$horizontal && $sy1 - $sy0 > $sx1 - $sx0} {
          set gap [expr {$at < $sx0 ? $sx0 - $at : ($at > $sx1 ? $at - $sx1 : 0)}]
          if {$gap <= $reach} { lappend beside [list $sy0 $sy1] }
        }
      }
    }
    set covered 0
    set reached $low
    foreach span [lsort -integer -index 0 $beside] {
      lassign $span from to
      set from [expr {max($from, $reached)}]
      set to [expr {min($to, $high)}]
      if {$to > $from} {
        set covered [expr {$covered + $to - $from}]
        set reached $to
      }
    }
    foreach {name value} [list length $length over $over beside $covered] {
      dict set result $layer $name [expr {([dict exists $result $layer $name] ? [dict get $result $layer $name] : 0.0) \
                                           + double($value) / $units}]
    }
  }
  return $result
}

# nearest strap of the same layer beside each run, as the length-weighted
# mean of the edge distance in um, capped at the cap given
proc gresik_environment::strap_distance {runs straps units cap} {
  set weighted 0.0
  set total 0.0
  foreach run $runs {
    lassign $run layer x0 y0 x1 y1
    set horizontal [expr {$y0 == $y1}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set nearest [expr {$cap * $units}]
    if {[dict exists $straps $layer]} {
      foreach box [dict get $straps $layer] {
        lassign $box sx0 sy0 sx1 sy1
        if {$horizontal && $sx1 - $sx0 > $sy1 - $sy0
            && [overlap [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] $sx0 $sx1] > 0} {
          set gap [expr {$y0 < $sy0 ? $sy0 - $y0 : ($y0 > $sy1 ? $y0 - $sy1 : 0)}]
        } elseif {!$horizontal && $sy1 - $sy0 > $sx1 - $sx0
                  && [overlap [expr {min($y0, $y1)}] [expr {max($y0, $y1)}] $sy0 $sy1] > 0} {
          set gap [expr {$x0 < $sx0 ? $sx0 - $x0 : ($x0 > $sx1 ? $x0 - $sx1 : 0)}]
        } else {
          continue
        }
        set nearest [expr {min($nearest, $gap)}]
      }
    }
    set weighted [expr {$weighted + $length * $nearest}]
    set total [expr {$total + $length}]
  }
  if {$total == 0} {
    return ""
  }
  return [expr {$weighted / $total / $units}]
}

# Other nets' global routes in the same gcell row or column and on the same
# layer as each run, as um of overlap: the signal wires that detailed
# routing will lay beside the trunk.
proc gresik_environment::neighbour_index {block layers skip} {
  set index {}
  foreach net [$block getNets] {
    if {[dict exists $skip [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni $layers} continue
      set box [$guide getBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$width >= $height} {
        dict lappend index [list $layer h [expr {([$box yMin] + [$box yMax]) / 2}]] [list [$box xMin] [$box xMax]]
      } else {
        dict lappend index [list $layer v [expr {([$box xMin] + [$box xMax]) / 2}]] [list [$box yMin] [$box yMax]]
      }
    }
  }
  return $index
}

proc gresik_environment::neighbours {runs index units} {
  set total 0
  foreach run $runs {
    lassign $run layer x0 y0 x1 y1
    if {$y0 == $y1} {
      set key [list $layer h $y0]; set low [expr {min($x0, $x1)}]; set high [expr {max($x0, $x1)}]
    } else {
      set key [list $layer v $x0]; set low [expr {min($y0, $y1)}]; set high [expr {max($y0, $y1)}]
    }
    if {![dict exists $index $key]} continue
    foreach span [dict get $index $key] {
      set total [expr {$total + [overlap $low $high {*}$span]}]
    }
  }
  return [expr {double($total) / $units}]
}
