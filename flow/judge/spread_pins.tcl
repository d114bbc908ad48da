set corner $::env(SPREAD_CORNER)
set ::env(TOP_CORNERS) $corner
source flow/top/corners.tcl
read_db $::env(SPREAD_DB)

# The global route is rebuilt as the tool's timing jobs built it, with the
# layer figures that its problem file records for the corner.
if {$::env(SPREAD_SPEF) eq ""} {
  set file [open $::env(SPREAD_PROBLEM)]
  set layers 0
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "layer_rc" && [lindex $line 1] eq $corner && [lindex $line 4] > 0} {
      set_layer_rc -layer [lindex $line 2] -resistance [lindex $line 3] -capacitance [lindex $line 4]
      incr layers
    }
  }
  close $file
  if {!$layers} { error "spread: no layer_rc record for $corner in $::env(SPREAD_PROBLEM)" }
  set_routing_layers -signal M2-M7 -clock M6-M7
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  read_spef -corner $corner $::env(SPREAD_SPEF)
}
read_sdc $::env(SPREAD_SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# trunk nets
source flow/judge/trunk_nets.tcl
set trunk [trunk_nets $block {clk ref_clk}]

set out [open $::env(SPREAD_OUT) w]
foreach name [dict keys $trunk] {
  set net [get_nets $name]
  puts $out [format "net %s %.3f" $name [expr {[$net wire_capacitance $scene max] * 1e15}]]
  foreach iterm [[$block findNet $name] getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} continue
    puts $out [format "pin %s %s %s %.2f" $name [get_full_name $pin] [$iterm getIoType] $arrival]
  }
}
close $out
