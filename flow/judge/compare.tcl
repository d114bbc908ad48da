# usage: tclsh flow/judge/compare.tcl TOP_BUILD ?RUN ...? ; the four bars, each
# run (the tool's seed 1 unless named) against the baseline's three seeds
set top [lindex $argv 0]
set runs [lrange $argv 1 end]
if {![llength $runs]} { set runs gresik/seed1 }

proc read_figures {path} {
  if {![file exists $path]} { puts stderr "compare: missing $path"; exit 1 }
  set file [open $path]
  set lines [lrange [split [read $file] \n] 1 end]
  close $file
  set figures {}
  foreach line $lines {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 5} { puts stderr "compare: unparsed line in $path: $line"; exit 1 }
    lassign $fields name corner mode side value
    dict set figures [list $name $corner $mode $side] $value
  }
  return $figures
}
proc figure {figures name {corner -} {mode -} {side -}} {
  set key [list $name $corner $mode $side]
  if {![dict exists $figures $key]} { puts stderr "compare: no figure $key"; exit 1 }
  set value [dict get $figures $key]
  if {![string is double -strict $value]} { puts stderr "compare: figure $key is '$value'"; exit 1 }
  return $value
}

set seeds {}
foreach seed {1 2 3} { lappend seeds [read_figures $top/baseline/seed$seed/figures.tsv] }
set baseline [lindex $seeds 0]
set verdicts {}
proc verdict {bar ok text} {
  lappend ::verdicts $ok
  puts [format "%-8s %-6s %s" $bar [expr {$ok ? "met" : "MISSED"}] $text]
}

foreach judged $runs {
  set label [expr {$judged eq "gresik/seed1" ? "tool" : $judged}]
  set tool [read_figures $top/$judged/figures.tsv]
  dict set judged_figures $judged $tool
  if {[llength $runs] > 1} { puts "run $judged" }

  set bar [figure $tool skew_bar]
  puts [format "%-8s %-6s %s" bar verdict figures]

  # skew
  set skew [figure $tool skew_worst]
  verdict skew [expr {$skew <= $bar}] "$label $skew ps, bar $bar ps, baseline [figure $baseline skew_worst] ps"

  # cross-partition paths
  foreach corner {slow fast} {
    foreach mode {func ref} {
      set violations [figure $tool cross_hold_violations $corner $mode]
      verdict hold [expr {$violations == 0}] "$corner $mode: $violations violations, baseline [figure $baseline cross_hold_violations $corner $mode]"
      set wns [lmap run $seeds {figure $run cross_setup_wns $corner $mode}]
      set mean [expr {[tcl::mathop::+ {*}$wns] / 3.0}]
      set noise [expr {[tcl::mathfunc::max {*}$wns] - [tcl::mathfunc::min {*}$wns]}]
      set value [figure $tool cross_setup_wns $corner $mode]
      verdict setup [expr {$value >= $mean - $noise}] \
          "$corner $mode: $label $value ps, baseline mean [format %.2f $mean] ps over [join $wns {, }], noise [format %.2f $noise] ps"
    }
  }

  # hold on the other path groups, reported only
  foreach corner {slow fast} {
    foreach mode {func ref} {
      set groups {}
      foreach group {lane_inputs lane_outputs resets other} {
        set keys [list [list hold_violations_$group $corner $mode -] [list hold_worst_$group $corner $mode -]]
        foreach key $keys {
          if {![dict exists $tool $key]} { puts stderr "compare: no figure $key"; exit 1 }
        }
        lassign [lmap key $keys {dict get $tool $key}] count worst
        lappend groups "$group $count (worst $worst ps)"
      }
      puts [format "%-8s %-6s %s" hold report "$corner $mode: [join $groups {, }]"]
    }
  }

  # electrical, placement, area
  set path $top/$judged/violations.tsv
  if {![file exists $path]} { puts stderr "compare: missing $path"; exit 1 }
  set file [open $path]
  set violations [lrange [split [read $file] \n] 1 end]
  close $file
  foreach corner {slow fast} {
    foreach mode {func ref} {
      set trunk [figure $tool trunk_violations $corner $mode]
      set worst_pin ""
      set excess 0.0
      foreach line $violations {
        lassign [split $line \t] row_corner row_mode check pin net limit value scope
        if {$row_corner ne $corner || $row_mode ne $mode || $scope ne "trunk"} continue
        if {$worst_pin eq "" || $value - $limit > $excess} {
          set excess [expr {$value - $limit}]
          set worst_pin ", worst $check at $pin $value against $limit"
        }
      }
      verdict trunk [expr {$trunk == 0}] "$corner $mode: $trunk transition or capacitance violations on trunk nets$worst_pin"
    }
  }
  verdict legal [expr {[figure $tool placement_legal] == 1}] "check_placement"
  set drc [figure $tool drc_violations]
  verdict drc [expr {$drc <= [figure $baseline drc_violations]}] "$label $drc, baseline [figure $baseline drc_violations] router violations"
  set area [figure $tool total_cell_area]
  set base_area [figure $baseline total_cell_area]
  verdict area [expr {$area <= 1.01 * $base_area}] \
      "$label $area um2, [format %.2f [expr {100.0 * $area / $base_area}]]% of the baseline's $base_area um2"

  # trunk capacitance
  set cap [figure $tool trunk_capacitance slow]
  set base_cap [figure $baseline trunk_capacitance slow]
  verdict cap [expr {$cap <= 0.85 * $base_cap && $skew <= [figure $baseline skew_worst]}] \
      "$label $cap fF, [format %.1f [expr {100.0 * $cap / $base_cap}]]% of the baseline's $base_cap fF"
}

# the main figures of every run side by side
if {[llength $runs] > 1} {
  puts [format "%-20s %10s %12s %14s %14s" run skew_ps trunk_fF setup_slow_ps area_um2]
  dict for {judged figures} $judged_figures {
    puts [format "%-20s %10s %12s %14s %14s" $judged [figure $figures skew_worst] [figure $figures trunk_capacitance slow] \
            [figure $figures cross_setup_wns slow func] [figure $figures total_cell_area]]
  }
}

set missed [llength [lsearch -all $verdicts 0]]
puts "compare: $missed of [llength $verdicts] items missed"
