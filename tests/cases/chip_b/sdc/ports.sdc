set link_count [llength [get_ports {lane_rx_valid[*]}]]
set lane_width [expr {[llength [get_ports {lane_rx_data[*]}]] / $link_count}]

# link latency
# Lane budgets count from the link's register clock, one internal latency
# after its clock pin. The latency comes from the link view's summary at
# both corners, and each delay takes the bound that is pessimistic for its
# own check, since one value serves both corners. This file runs in the
# scope of the scripts that read it, so its names stay clear of theirs.
set summary_name $::env(PARTITIONS_DIR)/link_ctrl/views/summary.txt
set summary [open $summary_name]
foreach summary_line [split [read $summary] \n] {
  if {[regexp {^tree_path_(slow|fast)_ps\s+(\S+)\s+(\S+)\s*$} $summary_line -> view_corner least most]} {
    set link_latency($view_corner) [list $least $most]
  }
}
close $summary
if {![info exists link_latency(slow)] || ![info exists link_latency(fast)]} {
  error "ports.sdc: no tree_path_slow_ps or tree_path_fast_ps line in $summary_name"
}
set link_latency_min [expr {min([lindex $link_latency(slow) 0], [lindex $link_latency(fast) 0])}]
set link_latency_max [expr {max([lindex $link_latency(slow) 1], [lindex $link_latency(fast) 1])}]

# lanes
# Every lane is timed against the clock at its own link's clock pin, so its
# budget does not move with the trunk. The far end is clocked with the
# link's registers, launches 20 ps to 40% of the period after that clock,
# and captures 40% of the period before the next one with no hold time, as
# the partitions' own port budgets assume.
set lane_input_max [expr {$link_latency_max + 0.4 * $port_period}]
set lane_input_min [expr {$link_latency_min + 20}]
set lane_output_max [expr {0.4 * $port_period - $link_latency_min}]
set lane_output_min [expr {-$link_latency_max}]
for {set link 0} {$link < $link_count} {incr link} {
  set low [expr {$link * $lane_width}]
  set high [expr {$low + $lane_width - 1}]
  set reference [get_pins u_link$link/clk]
  set inputs [get_ports "lane_rx_valid[$link]"]
  set outputs [get_ports "lane_tx_valid[$link]"]
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend inputs [get_ports "lane_rx_data[$bit]"]
    lappend outputs [get_ports "lane_tx_data[$bit]"]
  }
  set_input_delay -clock clk_main -reference_pin $reference -max $lane_input_max $inputs
  set_input_delay -clock clk_main -reference_pin $reference -min $lane_input_min $inputs
  set_output_delay -clock clk_main -reference_pin $reference -max $lane_output_max $outputs
  set_output_delay -clock clk_main -reference_pin $reference -min $lane_output_min $outputs
}

# resets
# Both are released outside the chip synchronously to the main clock. The
# half-rate reset also sets the divider, where recovery and removal are
# checked. Every partition synchronizes its own reset, so the paths into the
# partitions' reset pins are bounded to one period and have no hold check.
set reset_ports [get_ports {rst_n rst_half_n}]
set partition_resets [get_pins {u_link*/rst_n u_crypto*/rst_n u_hub/rst_n}]
set_input_delay -clock clk_main -max [expr {0.4 * $port_period}] $reset_ports
set_input_delay -clock clk_main -min [expr {0.1 * $port_period}] $reset_ports
set_max_delay $port_period -ignore_clock_latency -from $reset_ports -to $partition_resets
set_false_path -hold -from $reset_ports -to $partition_resets

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]
