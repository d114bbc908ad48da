array set setting {
  wire_layers {M6 M7}
  delay_cells 1
  ndr full
  distance 0
  balance_levels 0
  delay_derate 1.0
  unpad_divider 1
}
if {[info exists ::env(BASELINE_CTS)]} {
  array set setting $::env(BASELINE_CTS)
}

# clock wire estimate
if {$setting(wire_layers) ne ""} {
  set_wire_rc -clock -layers $setting(wire_layers)
}

# tree
set_dont_use $dont_use_cells
set buffers $baseline_buffers
if {$setting(delay_cells)} {
  lappend buffers {*}$baseline_delays
}

# The platform bars every *xp* cell, delay cells included, and the repair
# list bars the SRAM threshold, so the tree's own cells are freed for the
# tree alone.
unset_dont_use $buffers
set cts_args [list -buf_list $buffers -root_buf BUFx24_ASAP7_75t_R \
                  -sink_clustering_enable -repair_clock_nets -apply_ndr $setting(ndr) \
                  -delay_buffer_derate $setting(delay_derate)]
if {$setting(distance) > 0} {
  lappend cts_args -distance_between_buffers $setting(distance)
}
if {$setting(balance_levels)} {
  lappend cts_args -balance_levels
}
clock_tree_synthesis {*}$cts_args
set_dont_use $dont_use_cells

# The tree builder pads the divider's clock pin, a register sink, up to the
# partitions' insertion delay, and every pad then delays the whole half-rate
# group. This removes those pads.
if {$setting(unpad_divider)} {
  set pads [get_cells -quiet delaybuf_*]
  if {[llength $pads]} { remove_buffers {*}[lmap pad $pads {get_full_name $pad}] }
}

# divider output
# The builder may clone the buffer after the divider and place the clone
# beside the crypto engines it takes over. The divider's output net is not a
# clock net to the resizer, so the stock electrical repair buffers it.
estimate_parasitics -placement
repair_design -verbose

# legalization
detailed_placement
check_placement -verbose
