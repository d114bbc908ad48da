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

proc load_placed {{setup corners.tcl}} {
  global mini_dir placed_def
  source $mini_dir/$setup
  read_def $placed_def
}

# a change list or delta, sourced in its own scope as a replay would be
proc replay {path} {
  source $path
}

# the placed design with the views of one setup script and the trunk of the first test
proc load_previous_trunk {setup} {
  load_placed $setup
  replay [file normalize $::env(TRUNK_DIR)]/changes.tcl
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

proc run_incremental {out setup instances args} {
  global mini_dir modes trunk_cells
  package require gresik
  build_clock_trunk -clock_ports {clk ref_clk} -modes $modes -corners {slow fast} \
    -setup_script $mini_dir/$setup -cells $trunk_cells -out $out -rounds 1 -jobs 3 \
    -reserve_ratio {} -incremental [file normalize $::env(TRUNK_DIR)]/changes.tcl -instances $instances {*}$args
}

proc read_lines {path} {
  set in [open $path r]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  return $lines
}

# rows of an arrival report by instance, corner, mode and side
proc report_rows {path} {
  set lines [read_lines $path]
  set header [split [lindex $lines 0] \t]
  set rows {}
  foreach line [lrange $lines 1 end] {
    if {[string match "#*" $line]} {
      continue
    }
    set row {}
    foreach name $header value [split $line \t] {
      dict set row $name $value
    }
    dict set rows [list [dict get $row instance] [dict get $row corner] [dict get $row mode] [dict get $row side]] $row
  }
  return $rows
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

# dont-touch and non-default rules of the design, which a DEF does not fully show
proc design_flags {} {
  set block [ord::get_db_block]
  set flags {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend flags "inst [$inst getName] dont-touch"
    }
  }
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net isDoNotTouch] || $rule ne "NULL"} {
      set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
      lappend flags "net [$net getName] dont-touch [$net isDoNotTouch] rule $rule_name"
    }
  }
  return [lsort $flags]
}

proc flags_difference {before after} {
  foreach flag $before {
    if {$flag ni $after} {
      return "lost: $flag"
    }
  }
  foreach flag $after {
    if {$flag ni $before} {
      return "gained: $flag"
    }
  }
  return ""
}

# records of one kind from a plan or problem file, each a list of fields
proc records {path kind} {
  set found {}
  foreach line [read_lines $path] {
    if {[lindex $line 0] eq $kind} {
      lappend found [lrange $line 1 end]
    }
  }
  return $found
}

# every planned cell dont-touch, every planned net dont-touch with the trunk rule
proc check_trunk_flags {name plan_path flags} {
  foreach cell [records $plan_path cell] {
    if {"inst [lindex $cell 0] dont-touch" ni $flags} {
      error "$name: planned cell [lindex $cell 0] is not dont-touch"
    }
  }
  dict for {plan_net net_name} [design_nets $plan_path] {
    if {"net $net_name dont-touch 1 rule gresik_trunk" ni $flags} {
      error "$name: planned net $net_name lacks dont-touch or the trunk rule"
    }
  }
}

# design names of the plan nets: a net driven by a group start is the start's own net
proc design_nets {plan_path} {
  set block [ord::get_db_block]
  set cells {}
  foreach cell [records $plan_path cell] {
    dict set cells [lindex $cell 0] 1
  }
  set nets {}
  foreach conn [records $plan_path conn] {
    lassign $conn net inst pin
    if {[dict exists $nets $net]} {
      continue
    }
    if {[dict exists $cells $inst]} {
      dict set nets $net $net
      continue
    }
    set iterm [$block findITerm $inst/$pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "plan net $net: its driver $inst/$pin is not connected in the design"
    }
    dict set nets $net [[$iterm getNet] getName]
  }
  foreach net [records $plan_path net] {
    if {![dict exists $nets [lindex $net 0]]} {
      error "plan net [lindex $net 0] has no driver"
    }
  }
  return $nets
}

proc pass {name} {
  puts "pass $name"
}

# The engine of this build plans no swap, so an incremental plan with one is
# made from the first test's plan: the kept cell's line takes the master of
# another flavor and a swap line names the change. The plan as the engine
# reads the first test's, with that cell's new master and the Tcl layer's
# reading of the edited file, gives the change list and the delta, written
# by the tool's own procedures into folder. Returns the cell, its master
# before and after.
proc write_swap_lists {folder cell to} {
  set trunk_dir [file normalize $::env(TRUNK_DIR)]
  package require gresik
  gresik::load_engine
  file delete -force $folder
  file mkdir $folder

  set lines {}
  set from ""
  foreach line [read_lines $trunk_dir/plan.txt] {
    if {[lindex $line 0] eq "cell" && [lindex $line 1] eq $cell} {
      set from [lindex $line 2]
      set segment [lindex $line 6]
      set line [lreplace $line 2 2 $to]
    }
    lappend lines $line
  }
  if {$from eq ""} {
    error "the first test's plan has no cell $cell"
  }
  lappend lines "swap $cell $from $to $segment"
  set out [open $folder/plan.txt w]
  puts $out [join $lines \n]
  close $out

  set previous [gresik::load_plan $trunk_dir/plan.txt]
  set merged [dict merge $previous [gresik::plan_records $folder/plan.txt]]
  dict set merged cell [lmap entry [dict get $merged cell] {
    if {[lindex $entry 0] eq $cell} {
      lset entry 1 $to
    }
    set entry
  }]
  set starts [dict get [gresik::trace_root {clk ref_clk} 1] starts]
  set difference [gresik::plan_difference $previous $merged {cells {} nets {}} $starts]
  gresik::write_incremental_lists $folder/changes.tcl $folder/delta.tcl $trunk_dir/changes.tcl $difference \
    $starts {M6 M7}
  return [list $cell $from $to]
}

# a script run in a fresh openroad process, which must end without error
proc run_fresh {script log} {
  if {[catch {exec [auto_execok openroad] -no_init -no_splash -exit $script > $log 2>@1}]} {
    error "$script failed: [lindex [read_lines $log] end]"
  }
}
