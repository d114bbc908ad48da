lappend auto_path [file normalize tcl]
package require gresik
source flow/top/corners.tcl
read_db $::env(ARRIVALS_DB)

# extracted parasitics when given, else the global route as the tool's rounds time it
set options {}
if {$::env(ARRIVALS_SPEF) ne ""} {
  lappend options -spef [list slow $::env(ARRIVALS_SPEF)/slow.spef fast $::env(ARRIVALS_SPEF)/fast.spef]
}
if {$::env(ARRIVALS_FIGURES) ne ""} {
  lappend options -estimate $::env(ARRIVALS_FIGURES)
}
if {$::env(ARRIVALS_LAYER_RC) ne ""} {
  lappend options -layer_rc $::env(ARRIVALS_LAYER_RC)
}
set sdc_dir $::env(ARRIVALS_SDC)
report_trunk_arrivals -clock_ports {clk ref_clk} \
  -modes [list func $sdc_dir/func.sdc ref $sdc_dir/ref.sdc] -corners {slow fast} \
  -setup_script flow/top/corners.tcl -out $::env(ARRIVALS_OUT) -jobs $::env(ARRIVALS_JOBS) {*}$options
