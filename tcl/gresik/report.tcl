# rows of instance corner mode side arrival slew insertion latency
proc gresik::measured_latencies {settings results problem partitions block} {
  set rows {}
  foreach corner [dict get $settings corners] {
    set libraries [corner_libraries $problem $corner]
    foreach {mode sdc} [dict get $settings modes] {
      set result [job_result $results $settings $corner $mode]
      dict for {name sink} $partitions {
        set master [[[$block findInst $name] getMaster] getName]
        set pin [lindex $sink 1]
        foreach side {late early} {
          if {![dict exists $result arrival $name $side]} {
            fail 8 "no $side arrival at $name/$pin for corner $corner mode $mode"
          }
          lassign [dict get $result arrival $name $side] arrival slew
          set insertion [gresik::insertion_delay $libraries $master $pin $slew]
          lappend rows [list $name $corner $mode $side $arrival $slew $insertion [expr {$arrival + $insertion}]]
        }
      }
    }
  }
  return $rows
}

proc gresik::planned_latencies {plan} {
  set planned {}
  if {$plan ne ""} {
    foreach entry [dict get $plan predicted] {
      lassign $entry instance corner mode side arrival slew insertion latency
      dict set planned [list $instance $corner $mode $side] [list $latency $arrival]
    }
  }
  return $planned
}

# rows of instance corner mode side, predicted and measured latency, error,
# predicted and measured arrival
proc gresik::compare_plan {plan measured} {
  set planned [planned_latencies $plan]
  set rows {}
  foreach row $measured {
    lassign $row instance corner mode side arrival slew insertion latency
    set key [list $instance $corner $mode $side]
    if {![dict exists $planned $key]} {
      fail 7 "the plan predicts no latency for $instance at $corner $mode $side"
    }
    lassign [dict get $planned $key] predicted predicted_arrival
    lappend rows [list $instance $corner $mode $side $predicted $latency [expr {$latency - $predicted}] \
                    $predicted_arrival $arrival]
  }
  return $rows
}

proc gresik::max_error {compared} {
  set worst 0.0
  foreach row $compared {
    set worst [expr {max($worst, abs([lindex $row 6]))}]
  }
  return $worst
}

# skew by corner, mode and side: {key {skew earliest latest}}
proc gresik::skews {measured} {
  set spans {}
  foreach row $measured {
    lassign $row instance corner mode side arrival slew insertion latency
    set key [list $corner $mode $side]
    if {![dict exists $spans $key]} {
      dict set spans $key [list $latency $latency]
    }
    lassign [dict get $spans $key] low high
    dict set spans $key [list [expr {min($low, $latency)}] [expr {max($high, $latency)}]]
  }
  set result {}
  dict for {key span} $spans {
    lassign $span low high
    dict set result $key [list [expr {$high - $low}] $low $high]
  }
  return $result
}

proc gresik::worst_skew {measured} {
  set worst 0.0
  dict for {key span} [skews $measured] {
    set worst [expr {max($worst, [lindex $span 0])}]
  }
  return $worst
}

# worst skew over corners, modes and sides, as a share of the bar
proc gresik::skew_score {measured periods} {
  set worst 0.0
  set bar [skew_bar $periods]
  dict for {key span} [skews $measured] {
    set worst [expr {max($worst, [lindex $span 0] / $bar)}]
  }
  return $worst
}

proc gresik::write_rounds {path rows notes} {
  set out [open $path w]
  puts $out [join {round instance corner mode side predicted measured error feedback} \t]
  foreach row $rows {
    lassign $row round instance corner mode side predicted measured error feedback
    puts $out [join [list $round $instance $corner $mode $side [format %.2f $predicted] [format %.2f $measured] \
                       [format %.2f $error] [format %.2f $feedback]] \t]
  }
  puts $out [join $notes \n]
  close $out
}

# The bar is 4% of the first mode's main period in every mode, so a mode
# with a slower reference clock is held to the main clock's bar.
proc gresik::skew_bar {periods} {
  return [expr {0.04 * [lindex [dict values $periods] 0]}]
}

# an instance misses when its latency lies more than the bar from the
# earliest or the latest one
proc gresik::write_arrivals {path settings measured plan periods} {
  set planned [planned_latencies $plan]
  set unfixable {}
  if {$plan ne ""} {
    foreach entry [dict get $plan unfixable] {
      dict set unfixable [lindex $entry 0] [lindex $entry 1]
    }
  }
  set skews [skews $measured]

  set out [open $path w]
  puts $out [join {instance corner mode side arrival insertion latency target error status reason} \t]
  foreach row $measured {
    lassign $row instance corner mode side arrival slew insertion latency
    set key [list $instance $corner $mode $side]
    set target ""
    set error ""
    if {[dict exists $planned $key]} {
      set planned_latency [lindex [dict get $planned $key] 0]
      set target [format %.2f $planned_latency]
      set error [format %.2f [expr {$latency - $planned_latency}]]
    }
    lassign [dict get $skews [list $corner $mode $side]] skew low high
    set bar [skew_bar $periods]
    set status ok
    set reason ""
    if {$latency - $low > $bar} {
      set status miss
      set reason [format "latency %.1f ps after the earliest instance, bar %.1f ps" [expr {$latency - $low}] $bar]
    } elseif {$high - $latency > $bar} {
      set status miss
      set reason [format "latency %.1f ps before the latest instance, bar %.1f ps" [expr {$high - $latency}] $bar]
    }
    if {[dict exists $unfixable $instance]} {
      set status unfixable
      set reason [dict get $unfixable $instance]
    }
    set reason [string map {\t " " \n " "} $reason]
    puts $out [join [list $instance $corner $mode $side [format %.2f $arrival] [format %.2f $insertion] \
                       [format %.2f $latency] $target $error $status $reason] \t]
  }
  dict for {key span} $skews {
    lassign $key corner mode side
    set bar [skew_bar $periods]
    puts $out [format "# skew %s %s %s %.2f ps, bar %.2f ps" $corner $mode $side [lindex $span 0] $bar]
  }
  foreach line [plan_figures $plan] {
    puts $out "# $line"
  }
  close $out
}

# the plan's capacitance and reserve range as lines of text, none for a
# plan that holds neither
proc gresik::plan_figures {plan} {
  set lines {}
  if {$plan eq ""} {
    return $lines
  }
  set capacitance [dict get $plan capacitance]
  if {[llength $capacitance] >= 3} {
    lassign $capacitance trunk trims shared baseline limit margin
    set line [format "capacitance trunk %.2f fF, trims %.2f fF, shared %.2f fF" $trunk $trims $shared]
    if {[llength $capacitance] == 6} {
      append line [format ", bar %.2f fF of baseline %.2f fF, margin %.2f fF" $limit $baseline $margin]
    }
    lappend lines $line
  }
  set range [dict get $plan reserve_range]
  if {[llength $range] == 4} {
    lassign $range slow fast low high
    lappend lines [format "reserve range %.2f ps slow %.2f ps fast, ratios %.2f to %.2f" $slow $fast $low $high]
  }
  return $lines
}
