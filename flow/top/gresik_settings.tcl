lappend auto_path [file normalize tcl]
package require gresik

set sdc_dir [file dirname $::env(FLOW_SDC)]
set rounds [expr {[info exists ::env(GRESIK_ROUNDS)] ? $::env(GRESIK_ROUNDS) : 4}]
set jobs [expr {[info exists ::env(CTS_JOBS)] ? $::env(CTS_JOBS) : 4}]

source flow/top/layer_rc_trunk.tcl

# post-route estimate, fitted on the case's own baseline route
# Make names the case's file. A case without one stops here, because timing
# the rounds with the platform's figures would plan the trunk on wire about
# 80% heavier than it extracts.
if {![info exists ::env(ESTIMATE_CASE_FIGURES)] || $::env(ESTIMATE_CASE_FIGURES) eq ""} {
  error "gresik_settings: ESTIMATE_CASE_FIGURES does not name the case's estimate figures"
}
set trunk_estimate $::env(ESTIMATE_CASE_FIGURES)
if {![file readable $trunk_estimate]} {
  error "gresik_settings: estimate figures $trunk_estimate not found; fit them on the case's baseline route with make estimate-fit-route TOP=<case>"
}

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
  -rounds $rounds -jobs $jobs -trunk_rule $trunk_rule -estimate $trunk_estimate \
  -reserve $trunk_reserve -reserve_ratio $trunk_reserve_ratio]

# routed round on a detailed route of the top, at full size
if {[info exists ::env(GRESIK_ROUTE_ROUND)] && $::env(GRESIK_ROUTE_ROUND)} {
  lappend trunk_options -route_script flow/top/trunk_route.tcl
}

# the frozen baseline's trunk capacitance, for the plan's bar 4 margin
if {[info exists ::env(BASELINE_TRUNK_FF)] && $::env(BASELINE_TRUNK_FF) ne ""} {
  lappend trunk_options -baseline_capacitance $::env(BASELINE_TRUNK_FF)
}
