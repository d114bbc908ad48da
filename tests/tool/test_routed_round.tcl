source [file join [file dirname [file normalize [info script]]] common.tcl]
set route_script $mini_dir/route_groups.tcl

# commands that route the design as it stands with the test's route script
# and time the trunk of run name on that route's parasitics
proc route_timing {name} {
  global mini_dir modes test_out route_script
  set route_dir $test_out/$name.route
  return [join [list \
    [list file delete -force $route_dir] \
    [list file mkdir $route_dir] \
    [list set ::gresik_route_dir $route_dir] \
    [list set ::gresik_route_corners {slow fast}] \
    [list source $route_script] \
    [list report_trunk_arrivals -clock_ports {clk ref_clk} -modes $modes -corners {slow fast} \
       -setup_script $mini_dir/corners.tcl -jobs 3 -plan $test_out/$name/plan.txt \
       -spef [list slow $route_dir/slow.spef fast $route_dir/fast.spef] -out $test_out/$name.routed.tsv]] \n]
}

# worst skew of an arrival report over corners, modes and sides, and its bar
proc worst_skew {path} {
  set skews {}
  foreach line [read_lines $path] {
    if {[regexp {^# skew (\S+) (\S+) (\S+) ([0-9.]+) ps, bar ([0-9.]+) ps$} $line -> corner mode side skew bar]} {
      dict set skews [list $corner $mode $side] $skew
    }
  }
  if {[dict size $skews] != 8} {
    error "$path gives [dict size $skews] skew lines, 8 expected"
  }
  return [list [tcl::mathfunc::max {*}[dict values $skews]] $bar]
}

# worst spread of a plan's predicted latencies over corners, modes and sides
proc planned_skew {path} {
  set latencies {}
  foreach prediction [records $path predicted] {
    lassign $prediction instance corner mode side arrival slew insertion latency
    dict lappend latencies [list $corner $mode $side] $latency
  }
  if {![dict size $latencies]} {
    error "$path predicts no latency"
  }
  set worst 0.0
  foreach values [dict values $latencies] {
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
  }
  return $worst
}

# the plan without a routed round, in a fresh process so that this one keeps the placed design
set script $test_out/plain.tcl
set out [open $script w]
puts $out [list source $tool_dir/common.tcl]
puts $out load_placed
puts $out [list run_trunk $test_out/plain]
puts $out [route_timing plain]
close $out
run_fresh $script $test_out/plain.log

# a route that writes no SPEF for the fast corner stops the command
load_placed
write_def $test_out/before.def
set flags [design_flags]
set script $test_out/one_corner.tcl
set out [open $script w]
puts $out {set ::gresik_route_corners [lrange $::gresik_route_corners 0 0]}
puts $out [list source $route_script]
close $out
set status [catch {run_trunk $test_out/one_corner -route_script $script} message]
write_def $test_out/after.def
if {!$status} {
  error "build_clock_trunk accepted a route without fast.spef"
}
puts $message
expect_refusal test_routed_round 8 fast.spef $test_out/before.def $test_out/after.def $message
if {![regexp {\mroute1\M} $message]} {
  error "the refusal does not name the route: $message"
}
set difference [flags_difference $flags [design_flags]]
if {$difference ne ""} {
  error "dont-touch or a rule changed after the refusal, $difference"
}

# the routed round
run_trunk $test_out/routed -route_script $route_script
eval [route_timing routed]

# the test route must move the groups apart
lassign [worst_skew $test_out/plain.routed.tsv] plain_skew bar
lassign [worst_skew $test_out/routed.routed.tsv] routed_skew
puts "worst skew on the test route: $plain_skew ps without the routed round, $routed_skew ps with it, bar $bar ps"
if {$plain_skew <= $bar} {
  error "without the routed round the test route leaves $plain_skew ps of skew, within the bar of $bar ps"
}

# both routes in the rounds, with every branch of the global round
set lines [read_lines $test_out/routed/rounds.tsv]
set branches {}
set notes {}
foreach line [lrange $lines 1 end] {
  if {[string match "#*" $line]} {
    lappend notes $line
    continue
  }
  set fields [split $line \t]
  dict lappend branches [lindex $fields 0] [lrange $fields 1 4]
}
set global_round [lindex [dict keys $branches] 0]
foreach route {route1 route2} {
  if {![dict exists $branches $route]} {
    error "rounds.tsv has no rows of $route"
  }
  if {[lsort [dict get $branches $route]] ne [lsort [dict get $branches $global_round]]} {
    error "the rows of $route are not those of round $global_round"
  }
}

# each route's routed skew and wall time, and the route applied
set route_skews {}
foreach route {route1 route2} {
  foreach note $notes {
    if {[regexp "\\m$route\\M" $note] && ![regexp {\mroute[12]\M.*\mroute[12]\M} $note]
        && [regexp {skew ([0-9.]+) ps} $note -> skew]} {
      if {[dict exists $route_skews $route]} {
        error "two notes give the skew of $route"
      }
      if {![regexp {\m[0-9.]+ s\M} $note]} {
        error "the note of $route gives no wall time: $note"
      }
      dict set route_skews $route $skew
    }
  }
  if {![dict exists $route_skews $route]} {
    error "no note gives the routed skew of $route"
  }
}
set applied {}
foreach note $notes {
  if {[regexp {\mapplied\M} $note]} {
    lappend applied {*}[regexp -all -inline {\mroute[12]\M} $note]
  }
}
if {[llength $applied] != 1} {
  error "the notes name {$applied} as applied, one route expected"
}
set applied [lindex $applied 0]
set other [expr {$applied eq "route1" ? "route2" : "route1"}]
if {[dict get $route_skews $applied] > [dict get $route_skews $other]} {
  error "$applied is applied at [dict get $route_skews $applied] ps against [dict get $route_skews $other] ps of $other"
}

# route1 is the plain plan, and the applied route is the trunk as written
foreach {route measured} [list route1 $plain_skew $applied $routed_skew] {
  if {abs([dict get $route_skews $route] - $measured) > 0.5} {
    error "the notes give $route [dict get $route_skews $route] ps, the test route $measured ps"
  }
}

# the arrival report holds the routed latencies on the routed basis
set report [report_rows $test_out/routed/arrivals.tsv]
set timed [report_rows $test_out/routed.routed.tsv]
if {[lsort [dict keys $report]] ne [lsort [dict keys $timed]]} {
  error "the arrival report and the test route's report have different rows"
}
set basis 0
dict for {key row} $report {
  set difference [expr {[dict get $row latency] - [dict get $timed $key latency]}]
  if {abs($difference) > 0.5} {
    error [format "%s: reported latency %s ps, %.2f ps off the test route's" $key [dict get $row latency] $difference]
  }
  set reason [dict get $row reason]
  if {[string match "*model error on global routes*" $reason]} {
    error "$key gives the global-route basis: $reason"
  }
  if {[string match "*off the plan*" $reason] && ![string match "*model error on routed parasitics*" $reason]} {
    error "$key gives its error against the plan without the routed basis: $reason"
  }
  incr basis [string match "*model error on routed parasitics*" $reason]
}
if {!$basis} {
  error "no row of the arrival report gives the basis \"model error on routed parasitics\""
}

# The routed round must land its plan on the routed parasitics as well as
# the tool planned it on global routes, within the engine model's share (a
# ninth of the bar). The bad twin holds the plan without the routed round to it.
set planned [planned_skew $test_out/plain/plan.txt]
set bound [expr {$planned + $bar / 9.0}]
set checked $routed_skew
if {$bad} {
  set checked $plain_skew
}
if {$checked > $bound} {
  error [format "worst skew %.2f ps on the test route, above the bound of %.2f ps (%.2f ps planned on global routes)" \
           $checked $bound $planned]
}
puts "$applied applied at [dict get $route_skews $applied] ps, $other at [dict get $route_skews $other] ps, $basis rows on the routed basis"
pass test_routed_round
