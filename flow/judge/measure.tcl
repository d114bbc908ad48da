set corner $::env(JUDGE_CORNER)
set mode $::env(JUDGE_MODE)
set ::env(TOP_CORNERS) $corner
source flow/top/corners.tcl
read_db $::env(JUDGE_DB)
read_sdc $::env(JUDGE_SDC)
set_propagated_clock [all_clocks]
# Screening runs of tree settings are measured on global routes instead of
# extracted parasitics.
if {$::env(JUDGE_SPEF) eq "global_route"} {
  source $platform/setRC.tcl
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M6-M7
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

set block [ord::get_db_block]
set out [open $::env(JUDGE_OUT) w]
proc emit {args} {
  puts $::out [join $args \t]
}
# get_nets -of_objects refuses a port (STA-0100), so a port's net is found
# through its database terminal
proc net_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [get_nets -quiet -of_objects $pin]
  }
  set term [$::block findBTerm $name]
  if {[get_ports -quiet $name] eq "" || $term eq "NULL" || [$term getNet] eq "NULL"} {
    return ""
  }
  return [get_nets -quiet [[$term getNet] getName]]
}
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  return $text
}

# parasitics
# Every driver with loads must be annotated. The tree builder's dummy loads
# drive nothing and are left out.
if {$::env(JUDGE_SPEF) ne "global_route"} {
  read_spef -corner $corner $::env(JUDGE_SPEF)
  set missing {}
  foreach line [split [captured {report_parasitic_annotation -report_unannotated}] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[get_pins -quiet $name] eq "" && [get_ports -quiet $name] eq ""} { error "judge: unparsed annotation line '$line'" }
    set net [net_of $name]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend missing $name }
  }
  if {[llength $missing]} { error "judge: no parasitics for the nets of [join $missing {, }]" }
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions [$inst getName] }
}
set partitions [lsort $partitions]
set expected 0
foreach {master count} $::env(TOP_INSTANCES) { incr expected $count }
if {[llength $partitions] != $expected} { error "judge: expected $expected partition instances, found [llength $partitions]" }

# arrivals
# Rising edges only. The half-rate clock rises at 0 together with the main
# clock, so both are taken against that first edge.
sta::worst_slack_cmd max
foreach name $partitions {
  set pin [get_pins $name/clk]
  set vertex [lindex [$pin vertices] 0]
  foreach {side min_max} {early min late max} {
    set found {}
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      lappend found [list $clock $time]
    }
    $paths finish
    if {[llength $found] != 1} { error "judge: $name/clk has [llength $found] rising clock arrivals ($found)" }
    lassign [lindex $found 0] group_clock arrival($name,$side)
  }
  set group($name) $group_clock
  set slew($name) [get_property $pin slew_max_rise]
}

# cross-partition timing
set cells [get_cells $partitions]
# Slacks are read right after each search, because a later search
# invalidates the paths of an earlier one.
set setup_ends [find_timing_paths -from $cells -to $cells -path_delay max -group_path_count 100000 -endpoint_path_count 1]
set setup_slacks [lmap end $setup_ends {expr {[$end slack] * 1e12}}]
set hold_ends [find_timing_paths -from $cells -to $cells -path_delay min -group_path_count 100000 -endpoint_path_count 1]
set hold_slacks [lmap end $hold_ends {expr {[$end slack] * 1e12}}]
if {![llength $setup_slacks] || ![llength $hold_slacks]} { error "judge: no cross-partition paths found" }
set hold_violations 0
foreach slack $hold_slacks { if {$slack < 0} { incr hold_violations } }
emit figure cross_setup_wns $corner $mode - [format %.2f [tcl::mathfunc::min {*}$setup_slacks]]
emit figure cross_hold_worst $corner $mode - [format %.2f [tcl::mathfunc::min {*}$hold_slacks]]
emit figure cross_hold_violations $corner $mode - $hold_violations
emit figure cross_endpoints $corner $mode - [llength $setup_slacks]

# hold by path group
# Every hold and removal path is searched, not only the worst of each
# endpoint, so that an endpoint reached from two groups counts in both.
set path_limit 1000
set all_hold_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count $path_limit]
set hold_groups {lane_inputs lane_outputs resets cross_partition other}
set group_slack {}
foreach name $hold_groups { dict set group_slack $name {} }
set paths_to {}
foreach end $all_hold_ends {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  if {[string match {rst*} $start]} {
    set path_group resets
  } elseif {[string match {lane_rx_*} $start]} {
    set path_group lane_inputs
  } elseif {[string match {lane_tx_*} $finish]} {
    set path_group lane_outputs
  } elseif {[lindex [split $start /] 0] in $partitions && [lindex [split $finish /] 0] in $partitions} {
    set path_group cross_partition
  } else {
    set path_group other
  }
  set slack [expr {[$end slack] * 1e12}]
  if {[dict exists $group_slack $path_group $finish]} {
    set slack [expr {min($slack, [dict get $group_slack $path_group $finish])}]
  }
  dict set group_slack $path_group $finish $slack
  dict incr paths_to $finish
  if {[dict get $paths_to $finish] >= $path_limit} { error "judge: $finish has $path_limit hold paths or more" }
}
dict for {path_group endpoints} $group_slack {
  set slacks [dict values $endpoints]
  set violations 0
  foreach slack $slacks { if {$slack < 0} { incr violations } }
  set worst none
  if {[llength $slacks]} { set worst [format %.2f [tcl::mathfunc::min {*}$slacks]] }
  emit figure hold_endpoints_$path_group $corner $mode - [llength $slacks]
  emit figure hold_violations_$path_group $corner $mode - $violations
  emit figure hold_worst_$path_group $corner $mode - $worst
}

# The cross-partition group must agree with the search between partitions.
set group_violations 0
foreach slack [dict values [dict get $group_slack cross_partition]] { if {$slack < 0} { incr group_violations } }
if {$group_violations != $hold_violations} {
  error "judge: $hold_violations cross-partition hold violations from the partitions, $group_violations in the path group"
}

# trunk nets
source flow/judge/trunk_nets.tcl
set trunk [trunk_nets $block {clk ref_clk}]
set trunk_capacitance 0.0
set trunk_nets {}
foreach name [dict keys $trunk] {
  set net [get_nets $name]
  set trunk_capacitance [expr {$trunk_capacitance + [$net capacitance [sta::cmd_scene] max] * 1e15}]
  lappend trunk_nets [get_full_name $net]
}
emit figure trunk_nets $corner $mode - [dict size $trunk]
emit figure trunk_capacitance $corner $mode - [format %.2f $trunk_capacitance]

# electrical checks
# One report over the whole design, read line by line. A violation counts on
# the trunk when the pin's net is a trunk net, whichever cell or port drives it.
set text [captured {report_check_types -max_slew -max_capacitance -max_fanout -violators}]
set check ""
set electrical_violations 0
set trunk_violations 0
foreach line [split $text \n] {
  if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} continue
  if {[regexp {^\s*$|^Pin\s+Limit\s|^-+$} $line]} continue
  if {$check eq "" || ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> name limit value]} {
    error "judge: unparsed electrical line '$line'"
  }
  set net [net_of $name]
  if {$net eq ""} { error "judge: no pin or port $name with a net in the electrical report" }
  set net [get_full_name $net]
  set scope signal
  if {$net in $trunk_nets && $check ne "fanout"} {
    set scope trunk
    incr trunk_violations
  }
  incr electrical_violations
  emit violation $corner $mode $check $name $net $limit $value $scope
}
emit figure trunk_violations $corner $mode - $trunk_violations
emit figure electrical_violations $corner $mode - $electrical_violations

# top cells
# Filler and decap cells go in after routing and are counted apart.
set top_area 0.0
set top_cells 0
set fill_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill_cells
    continue
  }
  set top_area [expr {$top_area + double([$master getWidth]) * [$master getHeight] / pow([$block getDefUnits], 2)}]
  incr top_cells
}
emit figure top_cell_area $corner $mode - [format %.3f $top_area]
emit figure top_cells $corner $mode - $top_cells
emit figure fill_cells $corner $mode - $fill_cells
set placement_legal [expr {![catch {captured {check_placement -verbose}}]}]
emit figure placement_legal $corner $mode - $placement_legal

# internal latency
# Taken last, from the timer with a propagated clock on each partition pin and
# without derate, so the pin keeps the transition the trunk gives it. Deleting
# these clocks again crashed later path searches, so nothing follows.
unset_timing_derate
foreach name $partitions {
  create_clock -name probe_$name -period 1000 [get_pins $name/clk]
  set_propagated_clock [get_clocks probe_$name]
}
set report [captured {report_clock_latency -include_internal_latency -clocks [get_clocks probe_*]}]
set clock ""
set edge ""
foreach line [split $report \n] {
  if {[regexp {^Clock probe_(\S+)} $line -> clock]} continue
  if {[regexp {^(rise|fall) -> } $line -> edge]} continue
  if {$edge eq "rise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) internal clock latency} $line -> low high]} {
    set internal($clock) $high
  }
}
foreach name $partitions {
  if {![info exists internal($name)]} { error "judge: no internal clock latency reported for $name" }
}

# engine comparison
set engine_failures 0
set engine $::env(JUDGE_ENGINE)
foreach name $partitions {
  set master [[[$block findInst $name] getMaster] getName]
  set liberty $partitions_dir/$master/views/${master}_$corner.lib
  if {![file executable $engine]} {
    set engine_value missing
    incr engine_failures
  } elseif {[catch {exec $engine insertion $liberty $master clk [format %.3f $slew($name)]} engine_value]} {
    puts "judge: engine failed on $name: $engine_value"
    set engine_value failed
    incr engine_failures
  } elseif {abs($engine_value - $internal($name)) > 0.1} {
    puts "judge: engine insertion $engine_value ps disagrees with the timer's $internal($name) ps on $name"
    incr engine_failures
  }
  set engine_insertion($name) $engine_value
}

foreach name $partitions {
  foreach side {late early} {
    set latency($name,$side) [expr {$arrival($name,$side) + $internal($name)}]
    emit instance $name $group($name) $corner $mode $side \
        [format %.2f $arrival($name,$side)] [format %.2f $slew($name)] [format %.2f $internal($name)] \
        $engine_insertion($name) [format %.2f $latency($name,$side)]
  }
}
foreach side {late early} {
  set values [lmap name $partitions {set latency($name,$side)}]
  emit figure skew $corner $mode $side [format %.2f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
emit figure engine_disagreements $corner $mode - $engine_failures

close $out
