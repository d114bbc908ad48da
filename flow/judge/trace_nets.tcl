set ::env(TOP_CORNERS) slow
source flow/top/corners.tcl
source tcl/gresik/environment.tcl

# strap reach, um from the centre line to a strap's near edge
set reach_um [expr {[info exists ::env(TRACE_REACH)] ? $::env(TRACE_REACH) : 0.5}]

# global route as the tool's timing jobs make it, unless the database holds one
read_db $::env(TRACE_GR_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set trunk [gresik_environment::trunk_nets $block]
if {![llength $trunk]} { error "trace: $::env(TRACE_GR_DB) has no net of rule gresik_trunk" }
set guided 0
foreach net $trunk {
  if {[llength [$net getGuides]]} { incr guided }
}
if {$guided == 0} {
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M6-M7
  global_route -allow_congestion
  set source "global_route -allow_congestion"
} elseif {$guided < [llength $trunk]} {
  error "trace: only $guided of [llength $trunk] trunk nets have global routes in $::env(TRACE_GR_DB)"
} else {
  set source "guides of the database"
}
puts "trace: global routes from $source"

# the tool's layer figures, as its problem file records them
set file [open $::env(TRACE_PROBLEM)]
set layers 0
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "layer_rc" && [lindex $line 1] eq "slow" && [lindex $line 4] > 0} {
    set_layer_rc -layer [lindex $line 2] -resistance [lindex $line 3] -capacitance [lindex $line 4]
    incr layers
  }
}
close $file
if {!$layers} { error "trace: no layer_rc record for slow in $::env(TRACE_PROBLEM)" }
estimate_parasitics -global_routing
set scene [sta::cmd_scene]

set rule [$block findNonDefaultRule gresik_trunk]
set m6 [[ord::get_db_tech] findLayer M6]
set width [expr {double([[$rule getLayerRule $m6] getWidth]) / [$m6 getWidth]}]

set partitions [gresik_environment::partition_boxes $block]
set straps [gresik_environment::strap_boxes $block]
set skip {}
foreach net $trunk { dict set skip [$net getName] 1 }
set index [gresik_environment::neighbour_index $block {M6 M7} $skip]
set route {}
set neighbours {}
foreach net $trunk {
  set runs [gresik_environment::guide_runs $net]
  dict set neighbours [$net getName] [gresik_environment::neighbours $runs $index $units]
  dict set guide_vias [$net getName] [gresik_environment::guide_vias $net]
  dict set route [$net getName] [gresik_environment::measure $runs $partitions $straps \
                                    [expr {round($reach_um * $units)}] $units]
  dict set estimated [$net getName] [expr {[[get_nets [$net getName]] wire_capacitance $scene max] * 1e15}]
}
set grid [[$block getGCellGrid] getGridX]
set gcell [expr {double([lindex $grid 1] - [lindex $grid 0]) / $units}]

# routed top, in a database of its own
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(TRACE_ROUTED_DB)
set block [[$routed_db getChip] getBlock]
if {[$block getDbUnitsPerMicron] != $units} { error "trace: the two databases differ in units" }
set partitions [gresik_environment::partition_boxes $block]
set straps [gresik_environment::strap_boxes $block]
if {![dict exists $straps M6]} { error "trace: $::env(TRACE_ROUTED_DB) has no M6 strap" }

set columns {net gr_fF gr_m6_um gr_m7_um gr_lower_um gr_over_um gr_beside_um gr_neighbour_um gr_vias
  m6_um m7_um lower_um vias over_um beside_um strap_distance_um}
set out [open $::env(TRACE_OUT) w]
puts $out "# global routes from $source, strap reach $reach_um um, rule width $width"
puts $out [join $columns \t]
set missing {}
foreach name [lsort [dict keys $route]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend missing $name
    continue
  }
  lassign [gresik_environment::wire_runs $net] runs vias
  if {![llength $runs]} { error "trace: trunk net $name is not routed" }
  set routed [gresik_environment::measure $runs $partitions $straps [expr {round($reach_um * $units)}] $units]
  set row [list $name [format %.3f [dict get $estimated $name]]]
  foreach figures [list [dict get $route $name] $routed] {
    set lower 0.0
    set over 0.0
    set beside 0.0
    set clock {M6 0.0 M7 0.0}
    dict for {layer values} $figures {
      if {$layer in {M6 M7}} {
        dict set clock $layer [dict get $values length]
      } else {
        set lower [expr {$lower + [dict get $values length]}]
      }
      set over [expr {$over + [dict get $values over]}]
      set beside [expr {$beside + [dict get $values beside]}]
    }
    if {$figures eq $routed} {
      lappend row {*}[lmap value [list [dict get $clock M6] [dict get $clock M7] $lower] {format %.2f $value}] $vias \
        [format %.2f $over] [format %.2f $beside]
    } else {
      lappend row {*}[lmap value [list [dict get $clock M6] [dict get $clock M7] $lower $over $beside \
                                    [dict get $neighbours $name]] {format %.2f $value}] [dict get $guide_vias $name]
    }
  }
  set distance [gresik_environment::strap_distance $runs $straps $units 5.4]
  lappend row [format %.2f $distance]
  puts $out [join $row \t]
}
close $out
if {[llength $missing]} { error "trace: trunk nets missing from the routed top: [join $missing {, }]" }
puts "trace: [dict size $route] nets, gcell pitch $gcell um"
