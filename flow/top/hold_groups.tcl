set corner $::env(HOLD_CORNER)
set ::env(TOP_CORNERS) $corner
source flow/top/corners.tcl
read_db $::env(HOLD_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
estimate_parasitics -placement

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set partitions [$inst getName] 1 }
}
if {[dict size $partitions] != 9} { error "hold_groups: expected 9 partition instances, found [dict size $partitions]" }

set groups {lane_inputs lane_outputs resets cross_partition other}

# A path belongs to the first group that its start or end names. A start
# inside a partition is its clock pin, so the instance is the part before
# the last slash.
proc group_of {start end} {
  global partitions
  if {[regexp {^(rst_n|rst_half_n)$} $start]} { return resets }
  if {[regexp {^lane_rx_} $start]} { return lane_inputs }
  if {[regexp {^lane_tx_} $end]} { return lane_outputs }
  set from [file dirname $start]
  set to [file dirname $end]
  if {[dict exists $partitions $from] && [dict exists $partitions $to] && $from ne $to} {
    return cross_partition
  }
  return other
}

foreach group $groups {
  set endpoints($group) 0
  set violations($group) 0
  set worst($group) {}
  set total($group) 0.0
  set buffers($group) 0
}

# endpoints below the repair margin
# -slack_max is in the library's unit (ps), while each path's slack comes
# back in seconds.
set ends [find_timing_paths -path_delay min -slack_max $::env(HOLD_MARGIN) -group_path_count 1000000 -endpoint_path_count 1]
foreach end $ends {
  set slack [expr {[$end slack] * 1e12}]
  set start [get_full_name [get_property $end startpoint]]
  set stop [get_full_name [get_property $end endpoint]]
  set group [group_of $start $stop]
  incr endpoints($group)
  if {$slack < 0} {
    incr violations($group)
    set total($group) [expr {$total($group) + $slack}]
  }
  if {$worst($group) eq "" || $slack < [lindex $worst($group) 0]} {
    set worst($group) [list $slack $stop]
  }
}

# hold buffers
# Each buffer is put in the group of the startpoints and endpoints of its
# cone. A buffer that serves more than one group fails the count, because
# the report would then hide where the delay went.
set added_count 0
if {[info exists ::env(HOLD_ADDED)] && $::env(HOLD_ADDED) ne ""} {
  set added [open $::env(HOLD_ADDED)]
  foreach line [split [read $added] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2} { error "hold_groups: unparsed line '$line' in $::env(HOLD_ADDED)" }
    set name [lindex $line 0]
    set inst [get_cells -quiet $name]
    if {$inst eq ""} { error "hold_groups: $name is not in the database" }
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set starts [get_fanin -to $inputs -startpoints_only -flat]
    set stops [get_fanout -from $outputs -endpoints_only -flat]
    set found {}
    foreach start $starts {
      foreach stop $stops {
        dict set found [group_of [get_full_name $start] [get_full_name $stop]] 1
      }
    }
    if {[dict size $found] != 1} {
      error "hold_groups: $name serves [join [lsort [dict keys $found]] {, }]"
    }
    incr buffers([dict keys $found])
    incr added_count
  }
  close $added
}

set out [open $::env(HOLD_OUT) w]
puts $out [join {group endpoints_below_margin violations worst_ps worst_endpoint tns_ps hold_buffers} \t]
foreach group $groups {
  set worst_slack -
  set worst_end -
  if {$worst($group) ne ""} {
    set worst_slack [format %.2f [lindex $worst($group) 0]]
    set worst_end [lindex $worst($group) 1]
  }
  puts $out [join [list $group $endpoints($group) $violations($group) $worst_slack $worst_end \
                     [format %.1f $total($group)] $buffers($group)] \t]
}
close $out
puts "hold_groups: $corner, [llength $ends] endpoints below $::env(HOLD_MARGIN) ps, $added_count hold buffers placed in groups"
