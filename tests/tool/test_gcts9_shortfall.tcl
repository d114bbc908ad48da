source [file join [file dirname [file normalize [info script]]] common.tcl]
set trunk_dir [file normalize $::env(TRUNK_DIR)]
set named {u_crypto0 u_crypto1}
set rises {slow 250 fast 160}

# the bad variant gives the drop that the reserve absorbs
set setup corners_deep.tcl
if {$bad} {
  set setup corners_drop.tcl
}
load_previous_trunk $setup
write_def $test_out/before.def
set flags [design_flags]

set out $test_out/deep
file delete -force $out
set status [catch {run_incremental $out $setup $named} message]
write_def $test_out/after.def

if {!$status} {
  error "build_clock_trunk -incremental absorbed a rise of [dict values $rises] ps"
}
puts $message
set instance ""
foreach name $named {
  if {[regexp "\\m$name\\M" $message]} {
    set instance $name
  }
}
expect_refusal test_gcts9_shortfall 9 $instance $test_out/before.def $test_out/after.def $message
if {$instance eq ""} {
  error "the message names no re-solved instance: $message"
}

# a re-solved instance can't be earlier than the group start plus its new
# insertion, which bounds its shortfall from below. the 10 ps allow for a
# start that is faster once the old subtree's load is off, and for the
# insertion's change with the pin transition.
set problem $trunk_dir/problem.txt
set plan $trunk_dir/plan.txt
set first_mode [lindex [lindex [records $problem mode] 0] 0]
set options {}
foreach option [records $problem option] {
  dict set options {*}$option
}
set allowed [expr {([dict get $options offset_window_ps] + [dict get $options balance_band_ps]) / 2.0}]
set beyond 0
dict for {corner rise} $rises {
  if {![regexp "\\mcorner $corner (\[-+\]?\[0-9\]+(?:\\.\[0-9\]+)?) ps" $message -> shortfall]} {
    error "no shortfall at corner $corner: $message"
  }
  if {abs($shortfall) > $allowed} {
    set beyond 1
  }
  set start {}
  foreach record [records $problem root_arrival] {
    lassign $record group at mode side arrival
    if {$group eq "half" && $at eq $corner && $mode eq $first_mode} {
      lappend start $arrival
    }
  }
  set target [lindex [lsearch -inline -index 0 [records $plan target] $corner] 1]
  set bounds {}
  foreach name $named {
    set insertion {}
    foreach record [records $plan predicted] {
      if {[lrange $record 0 2] eq [list $name $corner $first_mode]} {
        lappend insertion [lindex $record 6]
      }
    }
    set offset [lindex [lsearch -inline -index 0 [lsearch -all -inline -index 1 [records $plan offset] $corner] $name] 2]
    if {[llength $start] != 2 || [llength $insertion] != 2 || $target eq "" || $offset eq ""} {
      error "$name $corner: previous plan or problem lacks a start arrival, insertion, target or offset"
    }
    lappend bounds [expr {([tcl::mathop::+ {*}$start] + [tcl::mathop::+ {*}$insertion]) / 2.0 + $rise \
                            - $target - $offset - 10.0}]
  }
  set bound [tcl::mathfunc::min {*}$bounds]
  puts [format "corner %s: shortfall %.2f ps, lower bound %.2f ps" $corner $shortfall $bound]
  if {$shortfall < $bound} {
    error "shortfall at $corner is $shortfall ps, below the bound of [format %.2f $bound] ps"
  }
}
if {!$beyond} {
  error "no shortfall exceeds the [format %.2f $allowed] ps allowed: $message"
}

set difference [flags_difference $flags [design_flags]]
if {$difference ne ""} {
  error "dont-touch or rules changed, $difference"
}
foreach file {changes.tcl delta.tcl trunk.def} {
  if {[file exists $out/$file]} {
    error "$file was written although the change was refused"
  }
}
pass test_gcts9_shortfall
