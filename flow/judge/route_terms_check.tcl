source tcl/gresik/environment.tcl

# The fit measures its terms in trace_route.py. The nets with the most wire
# on the clock layers and below them are measured again here by the
# procedures of the timing jobs, and every column must agree.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {round($::env(CHECK_REACH) * $units)}]
set count $::env(CHECK_COUNT)
set partitions [gresik_environment::partition_boxes $block]
set straps [gresik_environment::strap_boxes $block]
set index [gresik_environment::neighbour_index $block {M6 M7} {}]

set file [open $::env(CHECK_GEOMETRY)]
set rows {}
set header {}
foreach line [split [string trimright [read $file] \n] \n] {
  if {[string index $line 0] eq "#"} continue
  if {![llength $header]} {
    set header [split $line \t]
    continue
  }
  set row {}
  foreach column $header value [split $line \t] { dict set row $column $value }
  lappend rows $row
}
close $file
if {[llength $rows] < $count} { error "route_terms_check: [llength $rows] nets in $::env(CHECK_GEOMETRY), fewer than $count" }

set by_clock [lsort -real -decreasing -index 1 [lmap row $rows {
  list [dict get $row net] [expr {[dict get $row gr_m6_um] + [dict get $row gr_m7_um]}]}]]
set by_lower [lsort -real -decreasing -index 1 [lmap row $rows {list [dict get $row net] [dict get $row gr_lower_um]}]]
set sample [lsort -unique [concat [lmap entry [lrange $by_clock 0 $count-1] {lindex $entry 0}] \
                             [lmap entry [lrange $by_lower 0 $count-1] {lindex $entry 0}]]]

proc sums {figures} {
  set result [dict create m6 0.0 m7 0.0 lower 0.0 over 0.0 beside 0.0]
  dict for {layer values} $figures {
    set kind [expr {$layer eq "M6" ? "m6" : ($layer eq "M7" ? "m7" : "lower")}]
    dict set result $kind [expr {[dict get $result $kind] + [dict get $values length]}]
    dict set result over [expr {[dict get $result over] + [dict get $values over]}]
    dict set result beside [expr {[dict get $result beside] + [dict get $values beside]}]
  }
  return $result
}

set failed 0
foreach row $rows {
  set name [dict get $row net]
  if {$name ni $sample} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route_terms_check: net $name not in $::env(CHECK_DB)" }

  # the net's own guides are no neighbour of it
  set runs [gresik_environment::guide_runs $net]
  set own {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {M6 M7}} continue
    set box [$guide getBox]
    if {[$box xMax] - [$box xMin] >= [$box yMax] - [$box yMin]} {
      dict lappend own [list $layer h [expr {([$box yMin] + [$box yMax]) / 2}]] [list [$box xMin] [$box xMax]]
    } else {
      dict lappend own [list $layer v [expr {([$box xMin] + [$box xMax]) / 2}]] [list [$box yMin] [$box yMax]]
    }
  }
  set neighbour [expr {[gresik_environment::neighbours $runs $index $units] - [gresik_environment::neighbours $runs $own $units]}]

  set global [sums [gresik_environment::measure $runs $partitions $straps $reach $units]]
  lassign [gresik_environment::wire_runs $net] wires vias
  set routed [sums [gresik_environment::measure $wires $partitions $straps $reach $units]]
  set expected [dict create gr_m6_um [dict get $global m6] gr_m7_um [dict get $global m7] \
                  gr_lower_um [dict get $global lower] gr_over_um [dict get $global over] \
                  gr_beside_um [dict get $global beside] gr_neighbour_um $neighbour \
                  gr_vias [gresik_environment::guide_vias $net] m6_um [dict get $routed m6] m7_um [dict get $routed m7] \
                  lower_um [dict get $routed lower] vias $vias over_um [dict get $routed over] \
                  beside_um [dict get $routed beside]]
  dict for {column value} $expected {
    if {abs([dict get $row $column] - $value) > 0.011} {
      puts "route_terms_check: $name $column [dict get $row $column] in the trace, $value here"
      incr failed
    }
  }
}
if {$failed} { error "route_terms_check: $failed figures of [llength $sample] nets differ from the timing jobs' measure" }
puts "route_terms_check: [llength $sample] nets agree with the timing jobs' measure"
