namespace eval gresik {
  variable package_dir [file dirname [file normalize [info script]]]
  variable build_options {
    -clock_ports required -modes required -corners required -setup_script required
    -cells required -out required -derate 0.05 -clock_layers {M6 M7} -rounds 4
    -hold_margin 5 -offset_window {} -balance_band {} -pin_slew {40 20} -reserve {70 40}
    -reserve_ratio {} -baseline_capacitance {} -jobs 4 -keep_scratch flag -incremental {} -instances {} -model_share {} -fail_after {} -layer_rc {} -estimate {}
    -trunk_rule {1 2} -route_script {}
  }
  variable report_options {
    -clock_ports required -modes required -corners required -setup_script required
    -derate 0.05 -jobs 4 -spef {} -plan {} -balance_band {} -out required -clock_layers {M6 M7} -layer_rc {}
    -estimate {}
  }
}

source [file join $gresik::package_dir design.tcl]
source [file join $gresik::package_dir timer.tcl]
source [file join $gresik::package_dir changes.tcl]
source [file join $gresik::package_dir report.tcl]
source [file join $gresik::package_dir incremental.tcl]

proc gresik::load_engine {} {
  variable package_dir
  if {[info commands ::gresik::engine_plan] ne ""} {
    return
  }
  set candidates {}
  if {[info exists ::env(GRESIK_EXT)]} {
    lappend candidates $::env(GRESIK_EXT)
  }
  lappend candidates [file join $package_dir .. .. build engine ext libgresik_tcl.so]
  foreach candidate $candidates {
    if {[file exists $candidate]} {
      load [file normalize $candidate] Gresik_tcl
      # an extension left from another release would plan with other rules
      set engine_version [package present gresik_engine]
      if {$engine_version ne [package present gresik]} {
        fail 8 "engine extension $candidate is version $engine_version, the Tcl layer is [package present gresik]"
      }
      return
    }
  }
  fail 8 "engine extension libgresik_tcl.so not found (build it with make engine, or set GRESIK_EXT)"
}

proc gresik::parse_options {command spec arguments} {
  set options {}
  dict for {name default} $spec {
    if {$default eq "flag"} {
      dict set options $name 0
    } elseif {$default ne "required"} {
      dict set options $name $default
    }
  }
  while {[llength $arguments]} {
    set arguments [lassign $arguments name]
    if {![dict exists $spec $name]} {
      fail 8 "$command: unknown option $name"
    }
    if {[dict get $spec $name] eq "flag"} {
      dict set options $name 1
      continue
    }
    if {![llength $arguments]} {
      fail 8 "$command: $name needs a value"
    }
    set arguments [lassign $arguments value]
    dict set options $name $value
  }
  dict for {name default} $spec {
    if {$default eq "required" && (![dict exists $options $name] || [dict get $options $name] eq "")} {
      fail 8 "$command: missing option $name"
    }
  }
  return $options
}

proc gresik::check_file {path what} {
  if {![file readable $path]} {
    fail 8 "$what $path not found"
  }
}

# settings shared by the collection, the rounds and the report
proc gresik::settings {options root partitions} {
  set corners [dict get $options -corners]
  set modes [dict get $options -modes]
  if {[llength $corners] == 0} {
    fail 8 "no corner given"
  }
  if {[llength $modes] == 0 || [llength $modes] % 2} {
    fail 8 "-modes takes pairs of mode name and SDC file"
  }
  foreach {mode sdc} $modes {
    check_file $sdc "SDC of mode $mode"
  }
  check_file [dict get $options -setup_script] "setup script"

  set clock_layers [dict get $options -clock_layers]
  set names [lmap layer [routing_layers] {$layer getName}]
  foreach layer $clock_layers {
    if {$layer ni $names} {
      fail 8 "clock layer $layer is not a routing layer"
    }
  }
  if {[llength $clock_layers] != 2} {
    fail 8 "-clock_layers takes the lowest and highest layer"
  }
  # signal routing starts above the cell layer
  set signal_low [lindex $names [expr {min(1, [llength $names] - 1)}]]

  set spef {}
  foreach corner $corners {
    dict set spef $corner ""
  }
  if {[dict exists $options -spef]} {
    foreach {corner file} [dict get $options -spef] {
      if {$corner ni $corners} {
        fail 8 "-spef names corner $corner, which -corners does not list"
      }
      check_file $file "SPEF of corner $corner"
      dict set spef $corner [file normalize $file]
    }
  }

  # resistance and capacitance per um of a layer in the timing jobs, in the
  # units of set_layer_rc, over what the setup script gives
  set layer_rc [dict get $options -layer_rc]
  if {[llength $layer_rc] % 2} {
    fail 8 "-layer_rc takes pairs of layer and {resistance capacitance}"
  }
  foreach {layer values} $layer_rc {
    if {$layer ni $names} {
      fail 8 "-layer_rc names $layer, which is not a routing layer"
    }
    if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]
        || ![string is double -strict [lindex $values 1]]} {
      fail 8 "-layer_rc gives layer $layer '$values', not a resistance and a capacitance"
    }
  }

  # width and spacing factors of the trunk rule on the clock layers
  if {[dict exists $options -trunk_rule]} {
    set factors [dict get $options -trunk_rule]
    if {[llength $factors] != 2 || ![string is double -strict [lindex $factors 0]]
        || ![string is double -strict [lindex $factors 1]]
        || [lindex $factors 0] < 1 || [lindex $factors 1] < 1} {
      fail 8 "-trunk_rule takes a width and a spacing factor of at least 1, not '$factors'"
    }
    check_rule_width [lindex $factors 0] $clock_layers
  }

  # slow-to-fast ratios of the rises the reserve must absorb, or none for
  # the first release's unchecked reserve
  if {[dict exists $options -reserve_ratio]} {
    set ratios [dict get $options -reserve_ratio]
    if {[llength $ratios] != 0 && ([llength $ratios] != 2 || ![string is double -strict [lindex $ratios 0]]
        || ![string is double -strict [lindex $ratios 1]] || [lindex $ratios 0] <= 0
        || [lindex $ratios 1] < [lindex $ratios 0])} {
      fail 8 "-reserve_ratio takes a low and a high slow-to-fast ratio, or none, not '$ratios'"
    }
  }
  if {[dict exists $options -baseline_capacitance]} {
    set baseline [dict get $options -baseline_capacitance]
    if {$baseline ne "" && (![string is double -strict $baseline] || $baseline <= 0)} {
      fail 8 "-baseline_capacitance takes the baseline's trunk capacitance in fF, not '$baseline'"
    }
  }

  set start_pins {}
  dict for {group start} [dict get $root starts] {
    lassign $start inst pin
    dict set start_pins $group [expr {$inst eq "PIN" ? $pin : "$inst/$pin"}]
  }
  set clock_pins {}
  dict for {name sink} $partitions {
    dict set clock_pins $name $name/[lindex $sink 1]
  }
  return [dict create corners $corners modes $modes setup_script [dict get $options -setup_script] \
            derate [dict get $options -derate] spef $spef signal_layers $signal_low-[lindex $clock_layers 1] \
            clock_layer_range [join $clock_layers -] start_pins $start_pins selects [dict get $root selects] \
            clock_pins $clock_pins jobs [dict get $options -jobs] layer_rc $layer_rc \
            estimate [estimate_file [dict get $options -estimate]]]
}

proc gresik::trace {options strict} {
  check_orientations
  set root [trace_root [dict get $options -clock_ports] $strict]
  set sinks [group_sinks $root $strict]
  set partitions {}
  foreach name [lsort -dictionary [dict keys $sinks]] {
    dict set partitions $name [dict get $sinks $name]
  }
  check_clocked $partitions
  return [list $root $partitions]
}

# every clocked partition must be among those reached from the group starts
proc gresik::check_clocked {partitions} {
  if {![dict size $partitions]} {
    fail 8 "no partition clock pin is driven from the clock root"
  }
  foreach inst [[block] getInsts] {
    if {![is_partition $inst] || [dict exists $partitions [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        fail 8 "partition [$inst getName] is not clocked from a group start"
      }
    }
  }
}

proc gresik::job_result {results settings corner mode} {
  set index 0
  foreach job_corner [dict get $settings corners] {
    foreach {job_mode sdc} [dict get $settings modes] {
      if {$job_corner eq $corner && $job_mode eq $mode} {
        return [lindex $results $index]
      }
      incr index
    }
  }
  fail 8 "no timing result for corner $corner mode $mode"
}

# timer records of the problem, checked on the way
proc gresik::timing_records {settings results root} {
  set lines {}
  foreach corner [dict get $settings corners] {
    set first [job_result $results $settings $corner [lindex [dict get $settings modes] 0]]
    if {![llength [dict get $first liberty]]} {
      fail 8 "the setup script reads no Liberty file for corner $corner"
    }
    foreach file [dict get $first liberty] {
      lappend lines "liberty $corner $file"
    }
    foreach entry [dict get $first layer_rc] {
      lappend lines "layer_rc $corner [join $entry]"
    }
    foreach entry [dict get $first via_r] {
      lappend lines "via_r $corner [join $entry]"
    }
  }

  set starts [dict get $root starts]
  foreach {mode sdc} [dict get $settings modes] {
    set result [job_result $results $settings [lindex [dict get $settings corners] 0] $mode]
    dict for {pin value} [dict get $result select] {
      if {$value ni {0 1}} {
        fail 4 "mode $mode leaves root mux select $pin unfixed by case analysis"
      }
      set slash [string last / $pin]
      lappend lines "root_select $mode [string range $pin 0 $slash-1] [string range $pin $slash+1 end] $value"
    }
    set main_clocks [dict get $result clocks_at main]
    if {[llength $main_clocks] != 1} {
      fail 4 "mode $mode has [llength $main_clocks] clocks at the main start [dict get $settings start_pins main] ([join $main_clocks {, }]), the root mux select must fix one"
    }
    set period ""
    foreach clock [dict get $result clock] {
      if {[lindex $clock 0] eq [lindex $main_clocks 0]} {
        set period [lindex $clock 1]
      }
    }
    lappend lines "mode $mode $period"
    if {[dict exists $starts half]} {
      set generated 0
      foreach clock [dict get $result clock] {
        if {[lindex $clock 0] in [dict get $result clocks_at half] && [lindex $clock 2]} {
          set generated 1
        }
      }
      if {!$generated} {
        fail 8 "mode $mode defines no generated clock at [dict get $settings start_pins half]"
      }
    }
  }

  foreach corner [dict get $settings corners] {
    foreach {mode sdc} [dict get $settings modes] {
      set result [job_result $results $settings $corner $mode]
      dict for {group sides} [dict get $result root] {
        dict for {side values} $sides {
          lappend lines "root_arrival $group $corner $mode $side [join $values]"
        }
      }
      foreach path [dict get $result path] {
        lassign $path from to setup hold
        lappend lines "path $from $to $corner $mode $setup $hold"
      }
    }
  }
  return $lines
}

proc gresik::option_records {options} {
  lassign [dict get $options -pin_slew] pin_slew pin_band
  lassign [dict get $options -reserve] reserve_slow reserve_fast
  set values [dict create \
    grid_pitch 2.0 span_wire_ps 40 max_pin_slew_ps 80 pin_slew_ps $pin_slew pin_slew_band_ps $pin_band \
    offset_window_ps [dict get $options -offset_window] balance_band_ps [dict get $options -balance_band] \
    hold_margin_ps [dict get $options -hold_margin] derate_charge 0.10 \
    reserve_slow_ps $reserve_slow reserve_fast_ps $reserve_fast dp_step_ps 1 wire_cost 1 via_cost 2 \
    trunk_width_factor [lindex [dict get $options -trunk_rule] 0]]
  if {[llength [dict get $options -reserve_ratio]] == 2} {
    lassign [dict get $options -reserve_ratio] ratio_low ratio_high
    dict set values reserve_ratio_low $ratio_low
    dict set values reserve_ratio_high $ratio_high
  }
  if {[dict get $options -baseline_capacitance] ne ""} {
    dict set values baseline_capacitance_ff [dict get $options -baseline_capacitance]
  }

  # the estimate's clock and over figures, for the engine's topology and routes
  if {[dict get $options -estimate] ne ""} {
    set in [open [dict get $options -estimate] r]
    foreach line [split [read $in] \n] {
      lassign [split $line \t] kind term value
      if {$kind eq "cap" && $term in {clock over}} {
        dict set values estimate_cap_$term $value
      }
    }
    close $in
  }
  set lines {}
  dict for {name value} $values {
    lappend lines "option $name $value"
  }
  return $lines
}

# The skew bar is 4% of the first mode's main period. The offset window and
# the balance band each take a seventh of it unless given.
proc gresik::budget_options {options problem} {
  set period [lindex [dict values [mode_periods $problem]] 0]
  if {![string is double -strict $period] || $period <= 0} {
    fail 8 "the first mode has no main clock period to derive the skew budget from"
  }
  foreach name {-offset_window -balance_band} {
    set value [dict get $options $name]
    if {$value eq ""} {
      dict set options $name [expr {0.04 * $period / 7.0}]
    } else {
      check_ps $name $value
    }
  }
  return $options
}

proc gresik::check_ps {name value} {
  if {![string is double -strict $value] || $value < 0} {
    fail 8 "$name takes a number of ps, not '$value'"
  }
  return $value
}

proc gresik::write_lines {path lines} {
  set out [open $path w]
  puts $out [join $lines \n]
  close $out
}

proc gresik::read_lines {path} {
  set in [open $path r]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  return $lines
}

proc gresik::corner_libraries {problem_lines corner} {
  set files {}
  foreach line $problem_lines {
    if {[lindex $line 0] eq "liberty" && [lindex $line 1] eq $corner} {
      lappend files [lindex $line 2]
    }
  }
  return $files
}

proc gresik::build_clock_trunk {args} {
  variable build_options
  set options [parse_options build_clock_trunk $build_options $args]
  if {[dict get $options -incremental] ne ""} {
    return [build_incremental $options]
  }
  foreach name {-instances -model_share} {
    if {[dict get $options $name] ne ""} {
      fail 8 "build_clock_trunk: $name needs -incremental"
    }
  }
  load_engine
  set block [block]

  # validation
  lassign [trace $options 1] root partitions
  set settings [settings $options $root $partitions]
  set gresik::rule_factors [dict get $options -trunk_rule]
  set out [file normalize [dict get $options -out]]
  set scratch [file join $out scratch]
  file delete -force $scratch
  file mkdir $out $scratch

  # collection
  set input_def [file join $scratch input.def]
  write_def $input_def
  set root_rule [file join $scratch root_rule.tcl]
  write_root_rule $root_rule [dict get $root nets] [dict get $options -clock_layers]
  set jobs [timing_jobs $settings $input_def [list $root_rule] [dict get $settings clock_pins] 1]
  set results [run_jobs [file join $scratch collect] $jobs [dict get $settings jobs]]

  lassign [problem_records $options $settings [geometry_records $partitions $root] \
             [timing_records $settings $results $root]] options problem
  set problem_path [file join $out problem.txt]
  write_lines $problem_path $problem
  gresik::check_problem $problem_path

  set round_command [list gresik::full_round [dict get $root starts] [dict get $options -clock_layers] [dict get $root nets]]
  lassign [refine $options $problem $scratch $settings $partitions $input_def $round_command {} {}] best round_rows round_notes
  lassign [applied_round $options $problem $scratch $settings $partitions $input_def $round_command {} {} \
             $best $round_rows $round_notes] best round_rows round_notes context

  # outputs: change list first, then the one edit, then DEF and report
  file copy -force [dict get $best plan_path] [file join $out plan.txt]
  file copy -force [dict get $best changes] [file join $out changes.tcl]
  write_rounds [file join $out rounds.tsv] $round_rows $round_notes
  apply_changes [file join $out changes.tcl] [dict get $options -fail_after]
  write_def [file join $out trunk.def]
  set report [write_arrivals [file join $out arrivals.tsv] $settings [dict get $best measured] [dict get $best plan] \
                [mode_periods $problem] $context]
  if {![dict get $options -keep_scratch]} {
    file delete -force $scratch
  }
  set summary [concat [list [format "skew %.2f ps" [dict get $best skew]]] [plan_figures [dict get $best plan]]]
  puts "gresik-cts: [join $summary {, }]"
  foreach line [concat [lsearch -all -inline -glob $report "balance band*"] [plan_cell_lines [dict get $best plan]]] {
    puts "gresik-cts: $line"
  }
  return [dict get $best skew]
}

# problem records of a full or an incremental run, with the options that
# the budget derives from them
proc gresik::problem_records {options settings geometry timing} {
  set problem [list "gresik-problem 1"]
  lappend problem {*}$geometry
  lappend problem "clock_layers [join [dict get $options -clock_layers]]"
  foreach corner [dict get $settings corners] {
    lappend problem "corner $corner [dict get $options -derate]"
  }
  lappend problem {*}$timing
  lappend problem {*}[catalog_records [dict get $options -cells]]
  set options [budget_options $options $problem]
  lappend problem {*}[option_records $options]
  return [list $options $problem]
}

proc gresik::full_round {starts clock_layers root_nets round_problem folder} {
  set plan_path [file join $folder plan.txt]
  gresik::engine_plan $round_problem $plan_path
  set plan [load_plan $plan_path]
  set changes [file join $folder changes.tcl]
  write_changes $changes $plan $starts $clock_layers $root_nets
  return [dict create plan $plan plan_path $plan_path changes $changes edits [list $changes]]
}

# Plan and refinement rounds on scratch copies. round_command plans one
# round from its problem file into its folder. Feedback goes to the
# instances in resolved, or to all when it is empty, and before holds the
# latencies of kept instances, whose moves are tracked.
#
# After a route, offsets hold each branch's routed less global-route latency,
# added to every measured latency, and the rounds start from the corrections
# given and are numbered on from first.
proc gresik::refine {options problem scratch settings partitions input_def round_command resolved before
                     {offsets {}} {corrections {}} {first 1} {tolerance {}}} {
  set block [block]
  set balance_band [dict get $options -balance_band]
  if {$tolerance eq ""} {
    set tolerance $balance_band
  }
  set best {}
  set round_rows {}
  set round_notes {}
  set note [expr {[dict size $offsets] ? ", with the first route's offsets" : ""}]
  set last [expr {$first - 1 + max(1, [dict get $options -rounds])}]
  for {set round $first} {$round <= $last} {incr round} {
    set folder [file join $scratch round$round]
    file mkdir $folder
    set feedback {}
    dict for {key correction} $corrections {
      lappend feedback "feedback [join $key] $correction"
    }
    set round_problem [file join $folder problem.txt]
    write_lines $round_problem [concat $problem [list "option tolerance_ps $tolerance"] $feedback]
    set planned [{*}$round_command $round_problem $folder]
    set plan [dict get $planned plan]

    set jobs [timing_jobs $settings $input_def [dict get $planned edits] [dict get $settings clock_pins] 0]
    set results [run_jobs [file join $folder jobs] $jobs [dict get $settings jobs]]
    set measured [offset_latencies [measured_latencies $settings $results $problem $partitions $block] $offsets]
    set compared [compare_plan $plan $measured]
    set skew [worst_skew $measured]
    set score [skew_score $measured [mode_periods $problem]]

    # The plan's predictions already hold the corrections so far, so each
    # error is what is left; it is added to the branch's correction only
    # when its mean over the two sides exceeds the next round's tolerance.
    set next_tolerance [expr {$tolerance / 2.0}]
    set sides {}
    foreach row $compared {
      lassign $row instance corner mode side predicted latency error
      if {![llength $resolved] || $instance in $resolved} {
        dict lappend sides [list $instance $corner $mode] $error
      }
    }
    set applied {}
    dict for {key errors} $sides {
      set mean [expr {[tcl::mathop::+ {*}$errors] / double([llength $errors])}]
      set correction [expr {[dict exists $corrections $key] ? [dict get $corrections $key] : 0.0}]
      if {abs($mean) > $next_tolerance} {
        set correction [expr {$correction + $mean}]
      }
      dict set applied $key $correction
    }
    set worst_error 0.0
    foreach row $compared {
      lassign $row instance corner mode side predicted latency error predicted_arrival arrival
      set key [list $instance $corner $mode]
      set given [expr {[dict exists $applied $key] ? [dict get $applied $key] : 0.0}]
      lappend round_rows [list $round $instance $corner $mode $side $predicted_arrival $arrival $error $given]
      if {![llength $resolved] || $instance in $resolved} {
        set worst_error [expr {max($worst_error, abs($error))}]
      }
    }
    if {[llength $resolved]} {
      set moved [kept_move $measured $before]
      lappend round_notes [format "# round %d: worst skew %.2f ps, %.0f%% of the bar, worst error of a re-solved instance %.2f ps, largest move of a kept instance %+.2f ps %s%s" \
                             $round $skew [expr {100 * $score}] $worst_error [lindex $moved 0] [lindex $moved 1] $note]
    } else {
      lappend round_notes [format "# round %d: worst skew %.2f ps, %.0f%% of the bar, worst error %.2f ps%s" \
                             $round $skew [expr {100 * $score}] $worst_error $note]
    }

    # a round that does worse than the best so far ends the refinement
    set worse [expr {$best ne "" && $score > [dict get $best score]}]
    if {$best eq "" || $score < [dict get $best score]} {
      set best [dict merge $planned [dict create round $round measured $measured skew $skew score $score \
                                       feedback $corrections tolerance $tolerance]]
    }
    if {$worst_error <= $balance_band / 2.0 || $worse} {
      break
    }
    set corrections $applied
    set tolerance $next_tolerance
  }
  return [list $best $round_rows $round_notes]
}

# The best global-route round, or with a route script the better of its plan
# and the plan of further rounds that add each branch's routed offset, each
# on a routed copy. Returns the applied round, the round rows and notes, and
# the report's context.
proc gresik::applied_round {options problem scratch settings partitions input_def round_command resolved before
                            best round_rows round_notes} {
  set band [dict get $options -balance_band]
  set script [dict get $options -route_script]
  if {$script eq ""} {
    set context [round_context $band "model error on global routes" [dict get $best round] [llength $round_notes]]
    lappend round_notes "# round [dict get $best round] is applied"
    return [list $best $round_rows $round_notes $context]
  }
  check_file $script "route script"
  set script [file normalize $script]
  set periods [mode_periods $problem]

  # first route: the best round's plan as it stands
  lassign [routed_plan route1 $best $script $scratch $settings $input_def $problem $partitions $periods] \
    first_plan first_compared
  lappend round_rows {*}[route_rows route1 $first_compared [dict get $best feedback]]

  # offsets: routed less global-route latency of the same plan, over both sides
  set global {}
  foreach row [dict get $best measured] {
    dict set global [lrange $row 0 3] [lindex $row 7]
  }
  set sides {}
  set errors {}
  foreach row [dict get $first_plan measured] {
    lassign $row instance corner mode side
    set key [list $instance $corner $mode]
    dict lappend sides $key [expr {[lindex $row 7] - [dict get $global [lrange $row 0 3]]}]
  }
  foreach row $first_compared {
    lassign $row instance corner mode side predicted latency error
    dict lappend errors [list $instance $corner $mode] $error
  }
  set offsets {}
  dict for {key values} $sides {
    dict set offsets $key [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }

  # rounds on global routes again, from the corrections that the route asks for
  set corrections [dict get $best feedback]
  dict for {key values} $errors {
    if {![llength $resolved] || [lindex $key 0] in $resolved} {
      set correction [expr {[dict exists $corrections $key] ? [dict get $corrections $key] : 0.0}]
      dict set corrections $key [expr {$correction + [tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
  }
  set kept_before {}
  dict for {key latency} $before {
    set offset [expr {[dict exists $offsets [lrange $key 0 2]] ? [dict get $offsets [lrange $key 0 2]] : 0.0}]
    dict set kept_before $key [expr {$latency + $offset}]
  }
  set next 1
  foreach row $round_rows {
    if {[string is integer -strict [lindex $row 0]]} {
      set next [expr {max($next, [lindex $row 0] + 1)}]
    }
  }
  lassign [refine $options $problem $scratch $settings $partitions $input_def $round_command $resolved $kept_before \
             $offsets $corrections $next [dict get $best tolerance]] again again_rows again_notes
  lappend round_rows {*}$again_rows
  lappend round_notes {*}$again_notes

  # second route: the best of those rounds
  lassign [routed_plan route2 $again $script $scratch $settings $input_def $problem $partitions $periods] \
    second_plan second_compared
  lappend round_rows {*}[route_rows route2 $second_compared [dict get $again feedback]]

  foreach name {route1 route2} routed_plan [list $first_plan $second_plan] \
          rows [list $first_compared $second_compared] from [list [dict get $best round] [dict get $again round]] {
    set worst 0.0
    foreach row $rows {
      if {![llength $resolved] || [lindex $row 0] in $resolved} {
        set worst [expr {max($worst, abs([lindex $row 6]))}]
      }
    }
    lappend round_notes [format "# %s: plan of round %s, routed skew %.2f ps, %.0f%% of the bar, worst error %.2f ps, route %.0f s" \
                           $name $from [dict get $routed_plan skew] [expr {100 * [dict get $routed_plan score]}] \
                           $worst [dict get $routed_plan seconds]]
  }
  set applied $first_plan
  set from [dict get $best round]
  if {[dict get $second_plan score] < [dict get $first_plan score]} {
    set applied $second_plan
    set from [dict get $again round]
  }
  lappend round_notes "# [dict get $applied round] is applied, the plan of round $from"
  set context [dict create band $band basis "model error on routed parasitics" \
                 rounds " after the routed round, [dict get $applied round] applied"]
  return [list $applied $round_rows $round_notes $context]
}

# a round's plan routed, with its routed latencies, skew and score, and its
# comparison with the plan
proc gresik::routed_plan {name planned script scratch settings input_def problem partitions periods} {
  set result [route_round $name $script [file join $scratch $name] $settings $input_def \
                [dict get $planned edits] $problem $partitions]
  set measured [dict get $result measured]
  set routed [dict merge $planned [dict create round $name measured $measured skew [worst_skew $measured] \
                                     score [skew_score $measured $periods] seconds [dict get $result seconds]]]
  return [list $routed [compare_plan [dict get $planned plan] $measured]]
}

# measured latencies with each branch's routed offset added
proc gresik::offset_latencies {measured offsets} {
  if {![dict size $offsets]} {
    return $measured
  }
  set rows {}
  foreach row $measured {
    set key [lrange $row 0 2]
    if {[dict exists $offsets $key]} {
      lset row 7 [expr {[lindex $row 7] + [dict get $offsets $key]}]
    }
    lappend rows $row
  }
  return $rows
}

# rows of rounds.tsv for one route, with the correction its plan was made with
proc gresik::route_rows {name compared corrections} {
  set rows {}
  foreach row $compared {
    lassign $row instance corner mode side predicted latency error predicted_arrival arrival
    set key [list $instance $corner $mode]
    set given [expr {[dict exists $corrections $key] ? [dict get $corrections $key] : 0.0}]
    lappend rows [list $name $instance $corner $mode $side $predicted_arrival $arrival $error $given]
  }
  return $rows
}

# A round's edits routed and extracted by the route script on a scratch copy
# in a process of its own, then timed on its SPEF by the timing jobs.
proc gresik::route_round {name script folder settings input_def edits problem partitions} {
  file delete -force $folder
  set route_dir [file join $folder route]
  file mkdir $route_dir
  set driver [file join $folder route.tcl]
  set out [open $driver w]
  puts $out [list set ::gresik_route_dir $route_dir]
  puts $out [list set ::gresik_route_corners [dict get $settings corners]]
  puts $out [list source [file normalize [dict get $settings setup_script]]]
  puts $out [list read_def [file normalize $input_def]]
  foreach edit $edits {
    puts $out [list source [file normalize $edit]]
  }
  puts $out [list source $script]
  set routed [list [file join $route_dir routed.def]]
  puts $out "if {!\[file exists $routed\]} {write_def $routed}"
  close $out

  set prefix [expr {[info exists ::env(GRESIK_ROUTE_PREFIX)] ? $::env(GRESIK_ROUTE_PREFIX) : ""}]
  set log $driver.log
  set start [clock milliseconds]
  set failed [catch {exec {*}$prefix [openroad_binary] -no_init -no_splash -exit $driver >& $log} message]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set files [list [file join $route_dir routed.def]]
  foreach corner [dict get $settings corners] {
    lappend files [file join $route_dir $corner.spef]
  }
  foreach file $files {
    if {![file exists $file] || [file size $file] == 0} {
      set reason [expr {$failed ? "the route process failed, see $log" : "see $log"}]
      fail 8 "$name: the route script [file tail $script] wrote no [file tail $file] ($reason)"
    }
  }

  set routed_settings $settings
  foreach corner [dict get $settings corners] {
    dict set routed_settings spef $corner [file join $route_dir $corner.spef]
  }
  set jobs [timing_jobs $routed_settings [file join $route_dir routed.def] {} [dict get $settings clock_pins] 0]
  set results [run_jobs [file join $folder jobs] $jobs [dict get $settings jobs]]
  set measured [measured_latencies $settings $results $problem $partitions [block]]
  return [dict create measured $measured seconds $seconds]
}

# the largest latency change of a kept instance, with its key
proc gresik::kept_move {measured before} {
  set moved {0.0 none}
  foreach row $measured {
    set key [lrange $row 0 3]
    if {[dict exists $before $key]} {
      set move [expr {[lindex $row 7] - [dict get $before $key]}]
      if {abs($move) > abs([lindex $moved 0])} {
        set moved [list $move $key]
      }
    }
  }
  return $moved
}

proc gresik::mode_periods {problem} {
  set periods {}
  foreach line $problem {
    if {[lindex $line 0] eq "mode"} {
      dict set periods [lindex $line 1] [lindex $line 2]
    }
  }
  return $periods
}

proc gresik::report_trunk_arrivals {args} {
  variable report_options
  set options [parse_options report_trunk_arrivals $report_options $args]
  load_engine
  set block [block]

  lassign [trace $options 0] root partitions
  set settings [settings $options $root $partitions]
  set out [file normalize [dict get $options -out]]
  set scratch [file rootname $out].scratch
  file delete -force $scratch
  file mkdir $scratch [file dirname $out]

  set def [file join $scratch design.def]
  write_def $def
  set jobs [timing_jobs $settings $def {} [dict get $settings clock_pins] 0]
  set results [run_jobs $scratch $jobs [dict get $settings jobs]]

  set problem {}
  foreach corner [dict get $settings corners] {
    set first [job_result $results $settings $corner [lindex [dict get $settings modes] 0]]
    foreach file [dict get $first liberty] {
      lappend problem "liberty $corner $file"
    }
  }
  set periods {}
  foreach {mode sdc} [dict get $settings modes] {
    set result [job_result $results $settings [lindex [dict get $settings corners] 0] $mode]
    foreach clock [dict get $result clock] {
      if {[lindex $clock 0] eq [lindex [dict get $result clocks_at main] 0]} {
        dict set periods $mode [lindex $clock 1]
      }
    }
  }
  set measured [measured_latencies $settings $results $problem $partitions $block]
  # band and rounds of the run that wrote the plan, from its folder
  set plan {}
  set context [dict create band "" basis "" rounds ""]
  if {[dict get $options -plan] ne ""} {
    set plan_path [dict get $options -plan]
    check_file $plan_path "plan"
    set plan [load_plan $plan_path]
    set band [dict get $options -balance_band]
    set problem_path [file join [file dirname $plan_path] problem.txt]
    if {$band ne ""} {
      check_ps -balance_band $band
    } elseif {[file readable $problem_path]} {
      foreach line [read_lines $problem_path] {
        if {[regexp {^option balance_band_ps (\S+)$} $line -> value]} {
          set band [check_ps "balance_band_ps of $problem_path" $value]
        }
      }
    }
    if {$band eq ""} {
      set band [expr {[skew_bar $periods] / 7.0}]
    }
    set basis [expr {[dict get $options -spef] eq "" ? "model error on global routes"
                     : "model and route error on the given SPEF"}]
    dict set context band $band
    dict set context basis $basis
    set rounds_path [file join [file dirname $plan_path] rounds.tsv]
    if {[file readable $rounds_path]} {
      set notes [lsearch -all -inline -regexp [read_lines $rounds_path] {^# round \d+: }]
      set applied [lsearch -inline -regexp [read_lines $rounds_path] {^# round \d+ is applied$}]
      if {$applied ne ""} {
        set context [round_context $band $basis [lindex $applied 2] [llength $notes]]
      }
    }
  }
  write_arrivals $out $settings $measured $plan $periods $context
  file delete -force $scratch
  return [worst_skew $measured]
}

proc build_clock_trunk {args} {
  return [gresik::build_clock_trunk {*}$args]
}

proc report_trunk_arrivals {args} {
  return [gresik::report_trunk_arrivals {*}$args]
}

package provide gresik 2.0
