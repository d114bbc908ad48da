set tool_dir [file dirname [file normalize [info script]]]
set mini_dir [file normalize $tool_dir/../cases/mini_top]
lappend auto_path [file normalize $tool_dir/../../tcl]

set test_out [file normalize $::env(TEST_OUT)]
set placed_def [file normalize $::env(PLACED_DEF)]
set bad [expr {[info exists ::env(BAD)] && $::env(BAD)}]
file mkdir $test_out

set modes [list func $mini_dir/func.sdc ref $mini_dir/ref.sdc]
set trunk_cells {
  BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
}

proc load_placed {} {
  global mini_dir placed_def
  source $mini_dir/corners.tcl
  read_def $placed_def
}

# The small design's die leaves room for trims of about 50 um, whose ratio
# at the platform's figures is near 1.8, so its reserve can't absorb rises
# at 1.3 and it keeps the first release's reserve (-reserve_ratio {}).
proc run_trunk {out args} {
  global mini_dir modes trunk_cells
  package require gresik
  build_clock_trunk -clock_ports {clk ref_clk} -modes $modes -corners {slow fast} \
    -setup_script $mini_dir/corners.tcl -cells $trunk_cells -out $out -rounds 1 -jobs 3 -reserve_ratio {} {*}$args
}

proc read_lines {path} {
  set in [open $path r]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  return $lines
}

# first differing line of two DEF files, or "" when they are equal
proc def_difference {a b} {
  set left [read_lines $a]
  set right [read_lines $b]
  set count [expr {max([llength $left], [llength $right])}]
  for {set i 0} {$i < $count} {incr i} {
    set x [lindex $left $i]
    set y [lindex $right $i]
    if {$x ne $y} {
      return "line [expr {$i + 1}]: '$x' against '$y'"
    }
  }
  return ""
}

# the refused command must name its code and object and leave the design as it was
proc expect_refusal {name code object before after message} {
  if {![string match "GCTS-$code:*" $message]} {
    error "$name: GCTS-$code expected, got: $message"
  }
  if {[string first $object $message] < 0} {
    error "$name: the message does not name $object: $message"
  }
  set difference [def_difference $before $after]
  if {$difference ne ""} {
    error "$name: the design changed, $difference"
  }
}

# cells of the plan, by name
proc plan_cells {path} {
  set cells {}
  foreach line [read_lines $path] {
    if {[lindex $line 0] eq "cell"} {
      dict set cells [lindex $line 1] [lindex $line 2]
    }
  }
  return $cells
}

proc pass {name} {
  puts "pass $name"
}
