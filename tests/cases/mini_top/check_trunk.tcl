set mini_dir [file dirname [file normalize [info script]]]
set out_dir $::env(MINI_TOP_OUT)
set trunk_dir $::env(TRUNK_DIR)

proc read_lines {path} {
  set in [open $path r]
  set lines [split [string trimright [read $in]] \n]
  close $in
  return $lines
}

# replay without the package
source $mini_dir/corners.tcl
read_def $out_dir/placed.def
source $trunk_dir/changes.tcl
write_def $trunk_dir/replay.def

set tool [read_lines $trunk_dir/trunk.def]
set replay [read_lines $trunk_dir/replay.def]
if {[llength $tool] != [llength $replay]} {
  error "replay gives [llength $replay] DEF lines, the tool [llength $tool]"
}
foreach a $tool b $replay {
  if {$a ne $b && ![string match "#*" $a]} {
    error "replay differs from the tool's DEF: '$a' against '$b'"
  }
}

# arrival report: one row per instance, corner, mode and side, a reason for every miss
set rows 0
set skews 0
foreach line [lrange [read_lines $trunk_dir/arrivals.tsv] 1 end] {
  if {[string match "# skew *" $line]} {
    incr skews
    continue
  }
  if {[string match "#*" $line]} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 12} {
    error "arrivals.tsv: '$line' has [llength $fields] columns"
  }
  lassign $fields instance corner mode side arrival insertion latency planned target error status reason
  if {$status ni {ok miss unfixable off_band offset}} {
    error "arrivals.tsv: unknown status '$status'"
  }
  if {$status ne "ok" && $reason eq ""} {
    error "arrivals.tsv: $instance $corner $mode $side is $status without a reason"
  }
  if {abs($arrival + $insertion - $latency) > 0.02} {
    error "arrivals.tsv: $instance $corner $mode $side latency is not arrival plus insertion"
  }
  incr rows
}
set partitions 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr partitions
  }
}
set expected [expr {$partitions * 2 * 2 * 2}]
if {$rows != $expected || $skews != 8} {
  error "arrivals.tsv has $rows rows and $skews skew lines, $expected and 8 expected"
}

set cells 0
set dont_touch 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match gcts_* [$inst getName]]} {
    incr cells
    incr dont_touch [$inst isDoNotTouch]
  }
}
if {$cells == 0 || $cells != $dont_touch} {
  error "replayed change list has $cells trunk cells, $dont_touch of them dont-touch"
}
puts "check_trunk: replay matches [llength $tool] DEF lines, $rows report rows, $cells trunk cells"

# the report command on the replayed design agrees with the tool's report
lappend auto_path [file join $mini_dir .. .. .. tcl]
package require gresik
report_trunk_arrivals -clock_ports {clk ref_clk} \
  -modes [list func $mini_dir/func.sdc ref $mini_dir/ref.sdc] -corners {slow fast} \
  -setup_script $mini_dir/corners.tcl -plan $trunk_dir/plan.txt -out $trunk_dir/report.tsv -jobs 3

set tool_rows [lrange [read_lines $trunk_dir/arrivals.tsv] 1 end]
set report_rows [lrange [read_lines $trunk_dir/report.tsv] 1 end]
if {[llength $tool_rows] != [llength $report_rows]} {
  error "report_trunk_arrivals gives [llength $report_rows] lines, the tool [llength $tool_rows]"
}
set worst 0.0
foreach a $tool_rows b $report_rows {
  if {[string match "#*" $a]} {
    continue
  }
  set a [split $a \t]
  set b [split $b \t]
  if {[lrange $a 0 3] ne [lrange $b 0 3]} {
    error "report rows out of order: [lrange $a 0 3] against [lrange $b 0 3]"
  }
  set worst [expr {max($worst, abs([lindex $a 6] - [lindex $b 6]))}]
}
if {$worst > 0.5} {
  error "report_trunk_arrivals differs from the tool's report by $worst ps"
}
puts "check_trunk: report_trunk_arrivals within [format %.2f $worst] ps of the tool's report"
