set corner $::env(JUDGE_CORNER)
set mode $::env(JUDGE_MODE)
set ::env(TOP_CORNERS) $corner
source flow/top/corners.tcl
read_db $::env(JUDGE_DB)
read_sdc $::env(JUDGE_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(JUDGE_SPEF)
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions [$inst getName] }
}
if {![llength $partitions]} { error "setup_paths: no partition instance in $::env(JUDGE_DB)" }
set cells [get_cells $partitions]
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]

# worst cross-partition setup endpoints
# Each row splits the slack into the clock arrivals at the launching and the
# capturing partition's clock pins and the data path's own delay, from the
# partition's clock-to-output arc through the top's cells and wires.
# Clock arrivals are read before the path search, because a later search
# invalidates the paths of an earlier one.
set clock_arrival {}
sta::worst_slack_cmd max
foreach name $partitions {
  dict set clock_arrival $name [get_property [get_pins $name/clk] arrival_max_rise]
}
set out [open $::env(PATHS_OUT) w]
puts $out [join {slack_ps from to startpoint endpoint launch_clock_ps capture_clock_ps data_ps required_ps top_cells} \t]
set ends [find_timing_paths -from $cells -to $cells -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} { error "setup_paths: no cross-partition setup path" }
foreach end $ends {
  set start_pin [get_full_name [get_property $end startpoint]]
  set end_pin [get_full_name [get_property $end endpoint]]
  set from [lindex [split $start_pin /] 0]
  set to [lindex [split $end_pin /] 0]
  set points [get_property $end points]
  set top_cells 0
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    if {[llength [split $name /]] == 2 && [lindex [split $name /] 0] ni $partitions} { incr top_cells }
  }
  set launch [dict get $clock_arrival $from]
  set capture [dict get $clock_arrival $to]
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  set required [expr {[$end data_required_time] * 1e12}]
  puts $out [join [list [format %.2f [expr {[$end slack] * 1e12}]] $from $to $start_pin $end_pin \
    [format %.2f $launch] [format %.2f $capture] [format %.2f [expr {$arrival - $launch}]] \
    [format %.2f $required] [expr {$top_cells / 2}]] \t]
}
close $out

# the worst path in full, clock paths expanded
report_checks -from $cells -to $cells -path_delay max -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 2
