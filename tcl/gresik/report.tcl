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

# The plan's target and offsets hold each branch's latency averaged over
# the two derate sides in the first mode. A row's target is moved from
# there by the plan's own difference between the row and that average, so
# the balance error is the same on every row of a branch and corner.
# Returns {instance corner mode side} -> {target balance_error offset}.
proc gresik::branch_targets {plan first_mode} {
  set result {}
  if {$plan eq ""} {
    return $result
  }
  set common [dict get $plan target]
  set offsets {}
  foreach entry [dict get $plan offset] {
    lassign $entry instance corner offset
    dict set offsets [list $instance $corner] $offset
  }
  set planned [planned_latencies $plan]
  set means {}
  dict for {key value} $planned {
    lassign $key instance corner mode side
    if {$mode eq $first_mode} {
      dict lappend means [list $instance $corner] [lindex $value 0]
    }
  }
  dict for {branch values} $means {
    lassign $branch instance corner
    if {[llength $values] != 2 || ![dict exists $offsets $branch] || ![dict exists $common $corner]} {
      continue
    }
    set offset [dict get $offsets $branch]
    set balance [expr {([lindex $values 0] + [lindex $values 1]) / 2.0 - [dict get $common $corner] - $offset}]
    dict for {key value} $planned {
      if {[lrange $key 0 1] eq $branch} {
        dict set result $key [list [expr {[lindex $value 0] - $balance}] $balance $offset]
      }
    }
  }
  return $result
}

# A row misses when its latency lies more than the bar from the earliest or
# the latest one, and is off_band when its planned or measured latency lies
# more than half the balance band from its target. Every row that is not ok
# carries its cause. context holds band (ps, empty when unknown), basis (what
# measured the latencies) and rounds (the refinement behind the plan).
# Returns the summary lines.
proc gresik::write_arrivals {path settings measured plan periods context} {
  set planned [planned_latencies $plan]
  set targets [branch_targets $plan [lindex [dict get $settings modes] 0]]
  set unfixable {}
  if {$plan ne ""} {
    foreach entry [dict get $plan unfixable] {
      dict set unfixable [lindex $entry 0] [lindex $entry 1]
    }
  }
  set band [dict get $context band]
  set half [expr {$band eq "" ? "" : $band / 2.0}]
  set skews [skews $measured]
  set bar [skew_bar $periods]

  set out [open $path w]
  puts $out [join {instance corner mode side arrival insertion latency planned target error status reason} \t]
  set outside 0
  set unchecked {}
  foreach row $measured {
    lassign $row instance corner mode side arrival slew insertion latency
    set key [list $instance $corner $mode $side]
    set fields [list [format %.2f $arrival] [format %.2f $insertion] [format %.2f $latency]]
    set model ""
    if {[dict exists $planned $key]} {
      set planned_latency [lindex [dict get $planned $key] 0]
      set model [expr {$latency - $planned_latency}]
      lappend fields [format %.2f $planned_latency]
    } else {
      lappend fields ""
    }

    # causes of a row outside the band
    set causes {}
    set offset_cause ""
    if {[dict exists $targets $key] && $half ne ""} {
      lassign [dict get $targets $key] target balance offset
      lappend fields [format %.2f $target]
      set off_band [expr {abs($balance) > $half + 0.005 || abs($latency - $target) > $half + 0.005}]
      if {abs($balance) > $half + 0.005} {
        lappend causes [format "planned %+.2f ps off its target at corner %s, left by the balance" $balance $corner]
      }
      if {abs($model) > $half + 0.005 || ($off_band && ![llength $causes])} {
        lappend causes [format "measured %+.2f ps off the plan%s (%s)" $model [dict get $context rounds] \
                          [dict get $context basis]]
      }
      if {abs($offset) > $half + 0.005} {
        set offset_cause [format "intended offset of %+.2f ps from the common target at corner %s" $offset $corner]
      }
      incr outside $off_band
    } else {
      lappend fields ""
      set off_band 0
      if {$plan ne ""} {
        dict set unchecked $corner 1
      }
    }
    if {$model eq ""} {
      lappend fields ""
    } else {
      lappend fields [format %.2f $model]
    }

    lassign [dict get $skews [list $corner $mode $side]] skew low high
    set status ok
    set reason {}
    if {$latency - $low > $bar} {
      set status miss
      set reason [list [format "latency %.1f ps after the earliest instance, bar %.1f ps" [expr {$latency - $low}] $bar]]
    } elseif {$high - $latency > $bar} {
      set status miss
      set reason [list [format "latency %.1f ps before the latest instance, bar %.1f ps" [expr {$high - $latency}] $bar]]
    } elseif {$off_band} {
      set status off_band
    }
    if {$status ne "ok"} {
      lappend reason {*}$causes
      if {$offset_cause ne ""} {
        lappend reason "target carries an $offset_cause"
      }
    } elseif {$offset_cause ne ""} {
      set status offset
      set reason [list "target carries an $offset_cause"]
    }

    # a listed instance keeps the plan's reason, which explains its balance error
    if {[dict exists $unfixable $instance]} {
      set status unfixable
      set reason [concat [list [dict get $unfixable $instance]] \
                    [lsearch -all -inline -not -glob $causes "planned *"]]
    }
    set reason [string map {\t " " \n " "} [join $reason "; "]]
    puts $out [join [list $instance $corner $mode $side {*}$fields $status $reason] \t]
  }

  set summary {}
  dict for {key span} $skews {
    lassign $key corner mode side
    lappend summary [format "skew %s %s %s %.2f ps, bar %.2f ps" $corner $mode $side [lindex $span 0] $bar]
  }
  if {[dict get $context basis] ne ""} {
    lappend summary "basis [dict get $context basis][dict get $context rounds]"
  }
  if {$plan eq "" || $band eq ""} {
    lappend summary "balance band not checked without a plan and its band"
  } else {
    lappend summary [format "balance band %.2f ps, %d of %d rows outside it" $band $outside [llength $measured]]
    foreach corner [dict keys $unchecked] {
      lappend summary "balance band not checked at corner $corner, for which the plan gives no target or offset"
    }
  }
  lappend summary {*}[plan_figures $plan] {*}[plan_cell_lines $plan]
  foreach line $summary {
    puts $out "# $line"
  }
  close $out
  return $summary
}

# what the arrival report says of the refinement behind a plan
proc gresik::round_context {band basis applied count} {
  set rounds [format " after round %d of %d, feedback tolerance %.2f ps" $applied $count \
                [expr {$band / 2.0 ** ($applied - 1)}]]
  return [dict create band $band basis $basis rounds $rounds]
}

# every trunk cell's flavor, the count of each and the trunk's leakage
proc gresik::plan_cell_lines {plan} {
  set lines {}
  if {$plan eq ""} {
    return $lines
  }
  set counts {}
  foreach cell [dict get $plan cell] {
    lassign $cell name master
    set flavor [dict get $plan flavor $name]
    if {$flavor eq ""} {
      set flavor none
    }
    lappend lines "trunk cell $name $master $flavor"
    dict incr counts $flavor
  }
  set text {}
  dict for {flavor count} $counts {
    lappend text "$flavor $count"
  }
  lappend lines "trunk flavors [join $text {, }]"
  if {![dict size [dict get $plan leakage]]} {
    lappend lines "trunk leakage at the fast corner not given by the plan"
  }
  dict for {corner value} [dict get $plan leakage] {
    lappend lines [format "trunk leakage %s %.3f nW" $corner $value]
  }
  return $lines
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
