set ::env(TOP_CORNERS) slow
source flow/top/corners.tcl
read_db $::env(LAYER_RC_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rule_name [expr {[info exists ::env(LAYER_RC_RULE)] ? $::env(LAYER_RC_RULE) : "gresik_trunk"}]
set clock_layers [expr {[info exists ::env(LAYER_RC_LAYERS)] ? $::env(LAYER_RC_LAYERS) : "M6 M7"}]
set rule [$block findNonDefaultRule $rule_name]
if {$rule eq "NULL"} { error "layer_rc: $::env(LAYER_RC_DB) has no rule $rule_name" }

# rule as routed
set factors {}
foreach name $clock_layers {
  set layer [$tech findLayer $name]
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} { error "layer_rc: rule $rule_name has no entry for $name" }
  dict set factors $name width [expr {double([$layer_rule getWidth]) / [$layer getWidth]}]
  dict set factors $name spacing [expr {double([$layer_rule getSpacing]) / [$layer getSpacing]}]
}

# Only the width can be changed on a routed database. The wire keeps its
# centre line, so a narrower width keeps the spacing as routed, which is at
# least the routed rule's.
if {[info exists ::env(LAYER_RC_WIDTH)] && $::env(LAYER_RC_WIDTH) ne ""} {
  foreach name $clock_layers {
    set layer [$tech findLayer $name]
    set width [expr {round($::env(LAYER_RC_WIDTH) * [$layer getWidth])}]
    [$rule getLayerRule $layer] setWidth $width
    dict set factors $name width [expr {double($width) / [$layer getWidth]}]
  }
}

# wire of every trunk net, per clock layer
set nets {}
foreach net [$block getNets] {
  set net_rule [$net getNonDefaultRule]
  if {$net_rule eq "NULL" || [$net_rule getName] ne $rule_name} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "layer_rc: trunk net [$net getName] is not routed" }
  set length [dict create {*}[join [lmap name $clock_layers {list $name 0.0}]]]
  set vias 0
  set other 0.0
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
      if {$last ne ""} {
        set run [expr {double(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) \
                         / [$block getDbUnitsPerMicron]}]
        set name [[$decoder getLayer] getName]
        if {[dict exists $length $name]} {
          dict set length $name [expr {[dict get $length $name] + $run}]
        } else {
          set other [expr {$other + $run}]
        }
      }
      set last $point
    }
  }
  dict set nets [$net getName] [dict create length $length vias $vias other $other]
}
if {[dict size $nets] < 2} { error "layer_rc: [dict size $nets] nets carry $rule_name, too few to fit" }

# extraction, as in the flow
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Fit r and c per um of the clock layers over the trunk nets, least squares
# without an intercept. Wire on lower layers and the via count are fitted
# too, because the router takes short trunk nets and pin stubs below the
# clock layers. The clock layers share one figure, because every long trunk
# net runs on both and a split between them moved by 20% from one routing
# to the next.
proc solve {rows values} {
  set size [llength [lindex $rows 0]]
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j < $size} {incr j} { set a($i,$j) 0.0 }
    set b($i) 0.0
  }
  foreach row $rows value $values {
    for {set i 0} {$i < $size} {incr i} {
      for {set j 0} {$j < $size} {incr j} {
        set a($i,$j) [expr {$a($i,$j) + [lindex $row $i] * [lindex $row $j]}]
      }
      set b($i) [expr {$b($i) + [lindex $row $i] * $value}]
    }
  }
  for {set k 0} {$k < $size} {incr k} {
    if {abs($a($k,$k)) < 1e-12} { error "layer_rc: no wire on one of the clock layers" }
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
      set scale [expr {$a($i,$k) / $a($k,$k)}]
      for {set j $k} {$j < $size} {incr j} { set a($i,$j) [expr {$a($i,$j) - $scale * $a($k,$j)}] }
      set b($i) [expr {$b($i) - $scale * $b($k)}]
    }
  }
  for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
    set sum $b($i)
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} { set sum [expr {$sum - $a($i,$j) * $x($j)}] }
    set x($i) [expr {$sum / $a($i,$i)}]
  }
  return [lmap i [lsort -integer [array names x]] {set x($i)}]
}

set rows {}
set resistances {}
set capacitances {}
set out [open $::env(LAYER_RC_NETS) w]
puts $out [join [list net {*}[lmap name $clock_layers {string cat $name _um}] other_um vias ohm fF] \t]
dict for {name entry} $nets {
  set net [$block findNet $name]
  set clock_run [tcl::mathop::+ {*}[lmap layer $clock_layers {dict get $entry length $layer}]]
  set row [list $clock_run [dict get $entry other] [dict get $entry vias]]
  set resistance [$net getTotalResistance]
  set capacitance [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
  lappend rows $row
  lappend resistances $resistance
  lappend capacitances $capacitance
  puts $out [join [list $name {*}[lmap layer $clock_layers {format %.2f [dict get $entry length $layer]}] \
                     {*}[lmap value [lrange $row 1 end] {format %.2f $value}] [format %.1f $resistance] \
                     [format %.3f $capacitance]] \t]
}
close $out
set r_fit [solve $rows $resistances]
set c_fit [solve $rows $capacitances]

set clock_length 0.0
set squares_r 0.0
set squares_c 0.0
foreach row $rows resistance $resistances capacitance $capacitances {
  set clock_length [expr {$clock_length + [lindex $row 0]}]
  set predicted_r 0.0
  set predicted_c 0.0
  foreach value $row r $r_fit c $c_fit {
    set predicted_r [expr {$predicted_r + $value * $r}]
    set predicted_c [expr {$predicted_c + $value * $c}]
  }
  set squares_r [expr {$squares_r + ($resistance - $predicted_r) ** 2}]
  set squares_c [expr {$squares_c + ($capacitance - $predicted_c) ** 2}]
}
set rms_r [expr {sqrt($squares_r / [llength $rows])}]
set rms_c [expr {sqrt($squares_c / [llength $rows])}]
lassign [lrange $r_fit end-1 end] other_r via_r
lassign [lrange $c_fit end-1 end] other_c via_c

# The global-route estimate divides a layer's resistance by the rule's width
# factor, so the figure handed to set_layer_rc is the extracted one times it.
# Units are those of the Liberty files (kohm and fF per um).
set out [open $::env(LAYER_RC_OUT) w]
puts $out "# written by flow/top/layer_rc.tcl (make layer-rc-a) from $::env(LAYER_RC_DB)"
puts $out [format "# %d nets of rule %s, %.0f um on the clock layers" [dict size $nets] $rule_name $clock_length]
set figures {}
foreach name $clock_layers {
  set r [lindex $r_fit 0]
  set c [lindex $c_fit 0]
  set width [dict get $factors $name width]
  set spacing [dict get $factors $name spacing]
  puts $out [format "# %s width %.2f spacing %.2f: %.2f ohm and %.4f fF per um extracted" $name $width $spacing $r $c]
  lappend figures $name [list [format %.5f [expr {$r * $width / 1000.0}]] [format %.5f $c]]
}
puts $out [format "# lower layers %.2f ohm and %.4f fF per um, %.1f ohm and %.3f fF a via" $other_r $other_c $via_r $via_c]
puts $out [format "# fit rms over the nets %.1f ohm and %.3f fF" $rms_r $rms_c]
puts $out "set trunk_rule {[dict get $factors [lindex $clock_layers 0] width] [dict get $factors [lindex $clock_layers 0] spacing]}"
puts $out "set trunk_layer_rc {$figures}"
close $out

foreach name $clock_layers {
  set r [lindex $r_fit 0]
  set c [lindex $c_fit 0]
  puts [format "layer_rc: %s %.2f ohm/um %.4f fF/um (width %.2f)" $name $r $c [dict get $factors $name width]]
}
puts [format "layer_rc: lower layers %.2f ohm/um %.4f fF/um, via %.1f ohm %.3f fF" $other_r $other_c $via_r $via_c]
puts [format "layer_rc: %d nets, %.0f um on the clock layers, rms %.1f ohm %.3f fF" [dict size $nets] $clock_length $rms_r $rms_c]
