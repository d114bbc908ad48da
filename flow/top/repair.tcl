# Every session loads one corner (TOP_CORNERS): slow for setup, and fast then
# slow for hold. With both corners loaded, the divided clock takes the slow
# latency up to its divider at the fast corner too, and hold repair chases
# false misses.
source flow/top/corners.tcl
read_db $::env(IN_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source flow/top/cells.tcl
set_wire_rc -clock -layers {M6 M7}
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
estimate_parasitics -placement

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

switch $::env(REPAIR) {
  setup {
    report_worst_slack -max
    repair_timing -setup -setup_margin 0 -verbose
    report_worst_slack -max
  }
  hold {
    report_worst_slack -min
    # The baseline's tree leaves the crypto engines far behind the links, and
    # its hold fix needs about 28% of the design's cells in buffers, over the
    # default limit of 20%. A repair that still reaches the limit stops the
    # stage (RSZ-0060).
    repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -verbose
    report_worst_slack -min
    if {[sta::worst_slack_cmd min] < 0} {
      error "repair hold: negative hold slack left after repair"
    }
  }
}

detailed_placement
check_placement -verbose

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
set record [open $::env(ADDED_LIST) w]
puts $record [join $added \n]
close $record
puts "repair $::env(REPAIR): [llength $added] cells added"

write_db $::env(OUT_DB)
