# usage: tclsh flow/judge/summarize.tcl RUN_DIR FLOW_DIR PARTITIONS_DIR PERIOD_PS
lassign $argv run_dir flow_dir partitions_dir period
set failures {}

set figures {}
set instances {}
set violations {}
foreach corner {slow fast} {
  foreach mode {func ref} {
    set path $run_dir/judge/${corner}_$mode.tsv
    if {![file exists $path]} {
      lappend failures "missing $path"
      continue
    }
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {$line eq ""} continue
      set fields [split $line \t]
      switch [lindex $fields 0] {
        figure { dict set figures [lrange $fields 1 4] [lindex $fields 5] }
        instance { lappend instances [lrange $fields 1 end] }
        violation { lappend violations [lrange $fields 1 end] }
        default { lappend failures "unparsed line in $path: $line" }
      }
    }
    close $file
  }
}

proc figure {name corner mode side} {
  upvar figures figures failures failures
  set key [list $name $corner $mode $side]
  if {![dict exists $figures $key]} {
    lappend failures "no $name at $corner $mode $side"
    return nan
  }
  return [dict get $figures $key]
}

proc read_lines {path} {
  upvar failures failures
  if {![file exists $path]} {
    lappend failures "missing $path"
    return {}
  }
  set file [open $path]
  set lines [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  return $lines
}

# partition areas from their own runs
set partition_area 0.0
set instance_count $::env(TOP_INSTANCES)
dict for {master count} $instance_count {
  set std ""
  set macro ""
  foreach line [read_lines $partitions_dir/$master/views/summary.txt] {
    lassign $line key value
    if {$key eq "std_cell_area_um2"} { set std $value }
    if {$key eq "macro_area_um2"} { set macro $value }
  }
  if {$std eq "" || $macro eq ""} {
    lappend failures "no area in the summary of $master"
    continue
  }
  set partition_area [expr {$partition_area + $count * ($std + $macro)}]
}

# hold buffers and routing
set hold_buffers [llength [read_lines $flow_dir/repair_hold/added.txt]]
set setup_cells [llength [read_lines $flow_dir/repair_setup/added.txt]]
set routed_hold_buffers [llength [read_lines $flow_dir/global_route/added_hold.txt]]
set routed_setup_cells [llength [read_lines $flow_dir/global_route/added_setup.txt]]
set drc_violations [regexp -all -line {^\s*violation type:} [join [read_lines $run_dir/route/drc.rpt] \n]]
if {![file exists $run_dir/route/drc.rpt]} { set drc_violations nan }

# results
set out [open $run_dir/figures.tsv w]
puts $out "figure\tcorner\tmode\tside\tvalue"
proc put {name corner mode side value} {
  upvar out out
  puts $out "$name\t$corner\t$mode\t$side\t$value"
  puts [format "%-32s %-5s %-5s %-6s %s" $name $corner $mode $side $value]
}
set bar [expr {0.04 * $period}]
set worst_skew 0.0
foreach corner {slow fast} {
  foreach mode {func ref} {
    foreach side {late early} {
      set skew [figure skew $corner $mode $side]
      put skew $corner $mode $side $skew
      if {$skew ne "nan"} { set worst_skew [expr {max($worst_skew, $skew)}] }
    }
    foreach name {cross_setup_wns cross_hold_worst cross_hold_violations trunk_violations electrical_violations engine_disagreements} {
      put $name $corner $mode - [figure $name $corner $mode -]
    }
    foreach group {lane_inputs lane_outputs resets cross_partition other} {
      foreach name {hold_endpoints hold_violations hold_worst} {
        put ${name}_$group $corner $mode - [figure ${name}_$group $corner $mode -]
      }
    }
    if {[figure engine_disagreements $corner $mode -] ni {0 nan}} {
      lappend failures "engine insertion disagrees with the timer at $corner $mode"
    }
  }
}
put skew_worst - - - [format %.2f $worst_skew]
put skew_bar - - - [format %.2f $bar]
put trunk_capacitance slow - - [figure trunk_capacitance slow func -]
put trunk_nets - - - [figure trunk_nets slow func -]
set top_area [figure top_cell_area slow func -]
put top_cell_area - - - $top_area
put top_cells - - - [figure top_cells slow func -]
put partition_cell_area - - - [format %.3f $partition_area]
if {$top_area ne "nan"} {
  put total_cell_area - - - [format %.3f [expr {$partition_area + $top_area}]]
}
put hold_buffers - - - $hold_buffers
put setup_repair_cells - - - $setup_cells
put routed_hold_buffers - - - $routed_hold_buffers
put routed_setup_cells - - - $routed_setup_cells
put fill_cells - - - [figure fill_cells slow func -]
put drc_violations - - - $drc_violations
put placement_legal - - - [figure placement_legal slow func -]
close $out

set out [open $run_dir/instances.tsv w]
puts $out "instance\tgroup\tcorner\tmode\tside\tarrival\tslew\tinternal\tengine_insertion\tlatency"
foreach row $instances { puts $out [join $row \t] }
close $out

set out [open $run_dir/violations.tsv w]
puts $out "corner\tmode\tcheck\tpin\tnet\tlimit\tvalue\tscope"
foreach row $violations { puts $out [join $row \t] }
close $out

if {[llength $failures]} {
  foreach failure $failures { puts stderr "judge: $failure" }
  exit 1
}
