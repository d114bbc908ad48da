# Hold is repaired with the fast corner alone and setup with the slow one
# alone, as before routing, here at the parasitics of the global routes.
source flow/top/corners.tcl
read_db $::env(IN_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source flow/top/cells.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
if {![grt::have_routes]} { error "repair_routed: $::env(IN_DB) has no global routes" }
estimate_parasitics -global_routing

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

# The trunk cells are locked for the session, so that legalization can't
# move them under their routes.
set locked [lmap inst [$block getInsts] {
  if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
  set inst
}]
foreach inst $locked { $inst setPlacementStatus LOCKED }

switch $::env(REPAIR) {
  setup {
    set path_delay max
    repair_design -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_worst_slack -max
    repair_timing -setup -setup_margin 0 -verbose
    report_worst_slack -max
  }
  hold {
    # The global routes give short nets more capacitance than the extraction
    # does, and hold slack after extraction came out up to 9 ps (fast) and
    # 22 ps (slow) below its estimate here on the reduced tops. Each corner
    # therefore repairs to a margin above that spread.
    set margin [dict get {fast 10 slow 25} $::env(TOP_CORNERS)]
    set path_delay min
    report_worst_slack -min
    repair_timing -hold -hold_margin $margin -max_buffer_percent 40 -verbose
    report_worst_slack -min
  }
}

# legalize and reroute what moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(ROUTE_OUT)/congestion_$::env(REPAIR)_$::env(TOP_CORNERS).rpt
check_placement -verbose

# what the repair left
estimate_parasitics -global_routing
set left [find_timing_paths -path_delay $path_delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set record [open $::env(LEFT_LIST) w]
foreach path $left {
  puts $record [format "%.2f %s %s" [expr {[$path slack] * 1e12}] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $record
puts "repair_routed $::env(REPAIR) $::env(TOP_CORNERS): [llength $left] endpoints below 0 ps left"

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
set record [open $::env(ADDED_LIST) w]
puts $record [join $added \n]
close $record
puts "repair_routed $::env(REPAIR) $::env(TOP_CORNERS): [llength $added] cells added"

foreach inst $locked { $inst setPlacementStatus PLACED }
write_db $::env(OUT_DB)
