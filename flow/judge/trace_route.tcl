source tcl/gresik/environment.tcl

read_db $::env(TRACE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_layers {M6 M7}

# The tool's own routes are never a fit source, so that the check of its
# trunk stays out of sample.
set trunk [gresik_environment::trunk_nets $block]
if {[llength $trunk]} {
  error "trace_route: $::env(TRACE_DB) holds [llength $trunk] nets of rule gresik_trunk, a route of the tool"
}
if {![grt::have_routes]} { error "trace_route: $::env(TRACE_DB) has no global routes" }

set out [open $::env(TRACE_OUT) w]
puts $out "units $units"
foreach box [gresik_environment::partition_boxes $block] {
  puts $out "partition [join $box]"
}
dict for {layer boxes} [gresik_environment::strap_boxes $block] {
  foreach box $boxes {
    puts $out "strap $layer [join $box]"
  }
}

# Every net with detailed wire on the clock layers is fitted. Every other
# net gives only its clock-layer guides, as a neighbour.
set fitted 0
set neighbours 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  lassign [gresik_environment::wire_runs $net] runs vias
  set on_clock 0
  foreach run $runs {
    if {[lindex $run 0] in $clock_layers} { set on_clock 1; break }
  }
  set name [$net getName]
  set guides [$net getGuides]
  if {$on_clock && ![llength $guides]} { error "trace_route: net $name is routed on the clock layers without a global route" }
  if {!$on_clock} {
    foreach guide $guides {
      set layer [[$guide getLayer] getName]
      if {$layer ni $clock_layers} continue
      set box [$guide getBox]
      puts $out "neighbour $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr neighbours
    }
    continue
  }

  # the stock tree builder's rule must be the trunk's, double spacing at
  # minimum width, because the fit takes its nets for the trunk's
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  if {$rule ne "NULL"} {
    foreach layer $clock_layers {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      set layer_rule [$rule getLayerRule $tech_layer]
      if {$layer_rule eq "NULL" || [$layer_rule getWidth] != [$tech_layer getWidth]
          || [$layer_rule getSpacing] != 2 * [$tech_layer getSpacing]} {
        error "trace_route: net $name has rule $rule_name, not double spacing at minimum width on $layer"
      }
    }
  }
  puts $out "net $name $rule_name $vias"
  foreach guide $guides {
    set box [$guide getBox]
    puts $out "guide $name [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach run $runs {
    puts $out "wire $name [join $run]"
  }
  incr fitted
}
close $out
if {!$fitted} { error "trace_route: no net of $::env(TRACE_DB) has wire on [join $clock_layers { or }]" }
puts "trace_route: $fitted nets with wire on [join $clock_layers { and }], $neighbours neighbour guides"
