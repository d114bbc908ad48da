lappend auto_path [file normalize tcl]
package require gresik

set sdc_dir [file dirname $::env(FLOW_SDC)]
set rounds [expr {[info exists ::env(GRESIK_ROUNDS)] ? $::env(GRESIK_ROUNDS) : 4}]
set jobs [expr {[info exists ::env(CTS_JOBS)] ? $::env(CTS_JOBS) : 4}]

# trunk rule and the layer figures of the timing jobs
# The figures were fitted on the first arrangement's routes (make layer-rc-a).
# The post-route estimate fitted on the calibration floorplans
# (flow/top/estimate.tsv, -estimate) is not used here: at full size it left
# the first arrangement's trunk 41 ps of spread after extraction.
source flow/top/layer_rc_trunk.tcl

# reserve on the half-rate group, slow and fast ps
# The first release's one-stage reserve, not checked against a rise range:
# the reserve sized for rises at ratios 1.3 to 2.1 holds trim wire, and with
# its copy on the main start it takes more capacitance than bar 4 leaves on
# the first arrangement.
set trunk_reserve {70 40}
set trunk_reserve_ratio {}

set trunk_options [list -clock_ports {clk ref_clk} \
  -modes [list func $sdc_dir/func.sdc ref $sdc_dir/ref.sdc] -corners {slow fast} \
  -setup_script flow/top/corners.tcl -cells $trunk_cells -out $::env(CTS_OUT)/trunk \
  -rounds $rounds -jobs $jobs -trunk_rule $trunk_rule -layer_rc $trunk_layer_rc \
  -reserve $trunk_reserve -reserve_ratio $trunk_reserve_ratio]

# the frozen baseline's trunk capacitance, for the plan's bar 4 margin
if {[info exists ::env(BASELINE_TRUNK_FF)] && $::env(BASELINE_TRUNK_FF) ne ""} {
  lappend trunk_options -baseline_capacitance $::env(BASELINE_TRUNK_FF)
}
