# usage: tclsh flow/top/layer_rc_compare.tcl USED.tcl FITTED.tcl
# fails when a used figure is more than 10% off the fit
lassign $argv used_path fitted_path
foreach path [list $used_path $fitted_path] {
  if {![file exists $path]} { puts stderr "layer_rc: $path not found"; exit 1 }
}
set read {{path} { source $path; list $trunk_rule $trunk_layer_rc }}
lassign [apply $read $used_path] used_rule used_rc
lassign [apply $read $fitted_path] fitted_rule fitted_rc
if {$used_rule != $fitted_rule} {
  puts "layer_rc: rule $used_rule in use, $fitted_rule on the routed top"
}

# set_layer_rc figures carry the width factor, so extracted ohm are compared
set failed 0
foreach {layer values} $used_rc {
  if {![dict exists $fitted_rc $layer]} { puts stderr "layer_rc: no fit for $layer"; exit 1 }
  set r [expr {[lindex $values 0] / [lindex $used_rule 0]}]
  set c [lindex $values 1]
  set fit_r [expr {[lindex [dict get $fitted_rc $layer] 0] / [lindex $fitted_rule 0]}]
  set fit_c [lindex [dict get $fitted_rc $layer] 1]
  set error_r [expr {100.0 * ($r - $fit_r) / $fit_r}]
  set error_c [expr {100.0 * ($c - $fit_c) / $fit_c}]
  puts [format "layer_rc: %s %.2f ohm/um used, %.2f fitted (%+.1f%%), %.4f fF/um used, %.4f fitted (%+.1f%%)" \
          $layer [expr {1000 * $r}] [expr {1000 * $fit_r}] $error_r $c $fit_c $error_c]
  if {abs($error_r) > 10 || abs($error_c) > 10} { set failed 1 }
}
if {$failed} { puts stderr "layer_rc: a figure in use is more than 10% off the fit"; exit 1 }
