source [file join [file dirname [file normalize [info script]]] common.tcl]
set trunk_dir [file normalize $::env(TRUNK_DIR)]

proc balance_band {problem_path} {
  foreach option [records $problem_path option] {
    if {[lindex $option 0] eq "balance_band_ps"} {
      return [lindex $option 1]
    }
  }
  error "$problem_path gives no balance_band_ps"
}

# Each branch's planned error is its mean planned latency over both sides in
# the first mode less the plan's target at its corner and its own offset.
# Returns {instance corner mode side} -> {planned balance_error}.
proc planned_errors {plan_path first_mode} {
  set targets {}
  foreach target [records $plan_path target] {
    dict set targets {*}$target
  }
  set offsets {}
  foreach offset [records $plan_path offset] {
    lassign $offset instance corner value
    dict set offsets [list $instance $corner] $value
  }
  set planned {}
  set sums {}
  foreach prediction [records $plan_path predicted] {
    lassign $prediction instance corner mode side arrival slew insertion latency
    dict set planned [list $instance $corner $mode $side] $latency
    if {$mode eq $first_mode} {
      dict lappend sums [list $instance $corner] $latency
    }
  }
  set result {}
  dict for {key latency} $planned {
    set branch [lrange $key 0 1]
    set values [dict get $sums $branch]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set balance [expr {$mean - [dict get $targets [lindex $branch 1]] - [dict get $offsets $branch]}]
    dict set result $key [list $latency $balance]
  }
  return $result
}

# Every row whose planned or measured latency lies more than half the band
# from its target must be listed with a cause. Returns the keys outside.
proc check_causes {name rows plan_path problem_path} {
  set half [expr {[balance_band $problem_path] / 2.0}]
  set first_mode [lindex [lindex [records $problem_path mode] 0] 0]
  set errors [planned_errors $plan_path $first_mode]
  set outside {}
  dict for {key row} $rows {
    if {![dict exists $errors $key]} {
      error "$name: the plan predicts no latency for $key"
    }
    lassign [dict get $errors $key] planned balance
    set target [expr {$planned - $balance}]
    set measured [expr {[dict get $row latency] - $target}]
    if {abs($balance) <= $half + 0.01 && abs($measured) <= $half + 0.01} {
      continue
    }
    lappend outside $key
    if {[dict get $row status] eq "ok" || [string trim [dict get $row reason]] eq ""} {
      error [format "%s: %s is %.2f ps planned and %.2f ps measured off its target, band %.2f ps, but listed '%s' with reason '%s'" \
               $name $key $balance $measured [expr {2 * $half}] [dict get $row status] [dict get $row reason]]
    }
  }
  return $outside
}

# the tool's own report
set rows [report_rows $trunk_dir/arrivals.tsv]

# a branch left outside the band by the plan, reported ok, must be caught
if {$bad} {
  set half [expr {[balance_band $trunk_dir/problem.txt] / 2.0}]
  dict for {key error} [planned_errors $trunk_dir/plan.txt func] {
    if {abs([lindex $error 1]) > $half} {
      dict set rows $key status ok
      dict set rows $key reason ""
      break
    }
  }
}
set tool_outside [check_causes tool $rows $trunk_dir/plan.txt $trunk_dir/problem.txt]

# A plan edited to move u_crypto0's fast target 4 bands down leaves that
# branch outside the band whatever the engine planned.
set edited $test_out/plan
file delete -force $edited
file mkdir $edited
file copy $trunk_dir/problem.txt $edited/problem.txt
set band [balance_band $trunk_dir/problem.txt]
set lines {}
foreach line [read_lines $trunk_dir/plan.txt] {
  if {[lrange $line 0 2] eq "offset u_crypto0 fast"} {
    set line "offset u_crypto0 fast [expr {[lindex $line 3] - 4 * $band}]"
  }
  lappend lines $line
}
set out [open $edited/plan.txt w]
puts $out [join $lines \n]
close $out

load_previous_trunk corners.tcl
package require gresik
report_trunk_arrivals -clock_ports {clk ref_clk} -modes $modes -corners {slow fast} \
  -setup_script $mini_dir/corners.tcl -plan $edited/plan.txt -out $test_out/forced.tsv -jobs 3
set rows [report_rows $test_out/forced.tsv]
set forced_outside [check_causes forced $rows $edited/plan.txt $edited/problem.txt]
foreach mode {func ref} {
  foreach side {late early} {
    set key [list u_crypto0 fast $mode $side]
    if {$key ni $forced_outside} {
      error "the edited plan does not leave $key outside the band"
    }
    set reason [dict get $rows $key reason]
    if {![string match "*planned*left by the balance*" $reason]} {
      error "$key does not name the balance as its cause: $reason"
    }
  }
}
puts "[llength $tool_outside] rows of the tool's report and [llength $forced_outside] of the edited plan's outside the band, each with a cause"
pass test_arrival_causes
