# database name of every plan net: a net that a group start drives is the
# start's own net
proc gresik::database_nets {plan starts} {
  set nets [plan_nets $plan $starts]
  set names {}
  dict for {name existing} $nets {
    dict set names $name [trunk_net $nets $name]
  }
  return $names
}

proc gresik::is_start_pin {starts inst pin} {
  dict for {group start} $starts {
    if {[lrange $start 0 1] eq [list $inst $pin]} {
      return 1
    }
  }
  return 0
}

# the database must hold the previous trunk as its change list left it;
# returns the partitions reached from the group starts
proc gresik::check_previous_trunk {previous root} {
  set block [block]
  set cells {}
  foreach cell [dict get $previous cell] {
    lassign $cell name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail 8 "the database does not hold the previous trunk: cell $name is missing"
    }
    lassign [$inst getLocation] inst_x inst_y
    set inst_orient [orient_name [$inst getOrient] "cell $name"]
    if {[[$inst getMaster] getName] ne $master || $inst_x != $x || $inst_y != $y || $inst_orient ne $orient} {
      fail 8 "the database does not hold the previous trunk: cell $name is [[$inst getMaster] getName] at\
              ($inst_x $inst_y) $inst_orient, the previous plan has $master at ($x $y) $orient"
    }
    dict set cells $name 1
  }

  # a foreign repeater shows first as such, before the connections it moved
  set starts [dict get $root starts]
  set partitions {}
  dict for {group start} $starts {
    set partitions [dict merge $partitions [previous_reach [lindex $start 2] $group $cells]]
  }
  set names [database_nets $previous $starts]
  foreach conn [dict get $previous conn] {
    lassign $conn net inst pin
    set expected [dict get $names $net]
    if {$inst eq "PIN"} {
      set term [$block findBTerm $pin]
    } else {
      set term [$block findITerm $inst/$pin]
    }
    set actual [expr {$term eq "NULL" || [$term getNet] eq "NULL" ? "no net" : [[$term getNet] getName]}]
    if {$actual ne $expected} {
      fail 8 "the database does not hold the previous trunk: $inst/$pin is on $actual, the previous plan puts it on $expected"
    }
  }

  set sorted {}
  foreach name [lsort -dictionary [dict keys $partitions]] {
    dict set sorted $name [dict get $partitions $name]
  }
  if {![dict size $sorted]} {
    fail 8 "no partition clock pin is driven from the clock root"
  }
  return $sorted
}

# partition clock pins behind the previous trunk's cells; any other
# repeater after a group start is foreign
proc gresik::previous_reach {net group cells} {
  set sinks {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_partition $inst]} {
      dict set sinks [$inst getName] [list $group [[$iterm getMTerm] getName]]
    } elseif {[is_repeater $inst]} {
      if {![dict exists $cells [$inst getName]]} {
        fail 5 "[[$inst getMaster] getName] [$inst getName] on [$net getName] after the $group group start is not a cell of the previous plan"
      }
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set sinks [dict merge $sinks [previous_reach [$output getNet] $group $cells]]
      }
    }
  }
  return $sinks
}

# what changes between two plans, by database name
proc gresik::plan_difference {previous merged scope starts} {
  set previous_names [database_nets $previous $starts]
  set merged_names [database_nets $merged $starts]
  set removed_cells [dict get $scope cells]

  # a removed net that a group start drove is the start's own and stays
  set removed_nets {}
  set changed_nets {}
  foreach name [dict get $scope nets] {
    set database [dict get $previous_names $name]
    if {$database eq $name} {
      lappend removed_nets $name
    } else {
      dict set changed_nets $database 1
    }
  }

  set previous_cells [lmap cell [dict get $previous cell] {lindex $cell 0}]
  set new_cells [lmap cell [dict get $merged cell] {
    if {[lindex $cell 0] in $previous_cells} continue
    set cell
  }]
  set previous_nets [lmap entry [dict get $previous net] {lindex $entry 0}]

  # kept cells whose master changes in place, each named by one swap record
  set previous_masters {}
  foreach cell [dict get $previous cell] {
    dict set previous_masters [lindex $cell 0] [lindex $cell 1]
  }
  set swapped {}
  set segments {}
  foreach cell [dict get $merged cell] {
    lassign $cell name master x y orient segment
    if {[dict exists $previous_masters $name] && $name ni $removed_cells
        && [dict get $previous_masters $name] ne $master} {
      dict set swapped $name [list [dict get $previous_masters $name] $master]
      dict set segments $name $segment
    }
  }
  set records {}
  foreach record [dict get $merged swap] {
    lassign $record name from to segment
    if {![dict exists $swapped $name] || [dict get $swapped $name] ne [list $from $to]
        || [dict get $segments $name] != $segment} {
      fail 7 "the plan swaps $name from $from to $to on segment $segment, but its cells do not"
    }
    dict set records $name 1
  }
  dict for {name masters} $swapped {
    if {![dict exists $records $name]} {
      fail 7 "the plan changes kept cell $name from [join $masters { to }] without a swap line"
    }
  }

  set new_nets [lmap entry [dict get $merged net] {
    set name [lindex $entry 0]
    if {$name in $previous_nets} continue
    set name
  }]

  # kept nets that lose a removed cell or gain a new one
  foreach conn [dict get $previous conn] {
    lassign $conn net inst pin
    if {$inst in $removed_cells && $net ni [dict get $scope nets]} {
      dict set changed_nets [dict get $previous_names $net] 1
    }
  }
  set new_names [lmap cell $new_cells {lindex $cell 0}]
  set previous_conns [dict get $previous conn]
  set new_conns {}
  foreach conn [dict get $merged conn] {
    lassign $conn net inst pin
    if {$conn in $previous_conns || [is_start_pin $starts $inst $pin]} {
      continue
    }
    set database [dict get $merged_names $net]
    lappend new_conns [list $database $inst $pin]
    if {$net ni $new_nets || $database ne $net} {
      dict set changed_nets $database 1
    }
  }
  return [dict create version [dict get $merged version] removed_cells $removed_cells removed_nets $removed_nets \
            changed_nets [dict keys $changed_nets] swapped_cells $swapped \
            new_cells $new_cells new_nets [lmap name $new_nets {
              if {[dict get $merged_names $name] ne $name} continue
              set name
            }] new_conns $new_conns]
}

# lines of the new objects, by change list section
proc gresik::new_lines {difference starts} {
  set lines [dict create cells {} nets {} connections {} rules {} flags {}]
  foreach cell [dict get $difference new_cells] {
    dict lappend lines cells {*}[cell_lines $cell]
  }
  foreach name [dict get $difference new_nets] {
    dict lappend lines nets "\[odb::dbNet_create \$block $name\] setSigType CLOCK"
  }
  foreach conn [dict get $difference new_conns] {
    lassign $conn net inst pin
    if {$inst eq "PIN"} {
      dict lappend lines connections [connect_line bterm $pin $net]
    } else {
      dict lappend lines connections [connect_line iterm $inst/$pin $net]
    }
  }
  dict lappend lines connections {*}[supply_lines [dict get $difference new_cells] $starts]
  foreach name [dict get $difference new_nets] {
    dict lappend lines rules [rule_line $name]
    dict lappend lines flags [dont_touch_line Net $name 1]
  }
  foreach cell [dict get $difference new_cells] {
    dict lappend lines flags [dont_touch_line Inst [lindex $cell 0] 1]
  }
  return $lines
}

# The whole change list is the previous one without the lines of removed
# objects, with the new lines at the end of each section, so every kept line
# stays as it was. The delta takes the previous trunk to the new one.
proc gresik::write_incremental_lists {changes_path delta_path previous_path difference starts clock_layers} {
  set removed_cells [dict get $difference removed_cells]
  set removed_nets [dict get $difference removed_nets]
  set swapped [dict get $difference swapped_cells]
  set lines [new_lines $difference $starts]

  set in [open $previous_path r]
  set text [read $in]
  close $in
  set result {}
  set section preamble
  set skip 0
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^# (rule|cells|nets|clock pins|connections|rule and dont-touch)$} $line -> label]} {
      set result [section_end $result $section $lines]
      set section $label
      lappend result $line
      continue
    }
    if {[regexp {dbInst_create \$block \[\$db findMaster (\S+)\] (\S+)\]} $line -> master name]} {
      set skip [expr {$name in $removed_cells}]
      if {[dict exists $swapped $name]} {
        set line [string map [list "findMaster $master\]" "findMaster [lindex [dict get $swapped $name] 1]\]"] $line]
      }
    } elseif {![string match {$inst *} $line]} {
      set skip 0
    }
    if {$skip} {
      continue
    }
    if {[regexp {dbNet_create \$block (\S+)\]} $line -> name] && $name in $removed_nets} {
      continue
    }
    if {[regexp {findITerm ([^/\]]+)/} $line -> inst] && $inst in $removed_cells} {
      continue
    }
    if {[regexp {findInst (\S+)\]} $line -> inst] && $inst in $removed_cells} {
      continue
    }
    if {[regexp {findNet (\S+)\] (connect|setNonDefaultRule|setDoNotTouch)} $line -> net] && $net in $removed_nets} {
      continue
    }
    if {[regexp {connect \[\$block findNet (\S+)\]$} $line -> net] && $net in $removed_nets} {
      continue
    }
    lappend result $line
  }
  set result [section_end $result $section $lines]
  set out [open $changes_path w]
  puts $out [join $result \n]
  close $out

  set changed [dict get $difference changed_nets]
  set out [open $delta_path w]
  write_preamble $out delta [dict get $difference version]
  puts $out "\n# rule"
  write_rule $out $clock_layers
  puts $out "\n# dont-touch off"
  foreach name [concat $removed_cells [dict keys $swapped]] {
    puts $out [dont_touch_line Inst $name 0]
  }
  foreach name [concat $removed_nets $changed] {
    puts $out [dont_touch_line Net $name 0]
  }
  puts $out "\n# removed"
  foreach name $removed_cells {
    puts $out "odb::dbInst_destroy \[\$block findInst $name\]"
  }
  foreach name $removed_nets {
    puts $out "odb::dbNet_destroy \[\$block findNet $name\]"
  }
  puts $out "\n# masters"
  dict for {name masters} $swapped {
    puts $out [swap_line $name [lindex $masters 1]]
  }
  foreach {label key} {cells cells nets nets connections connections} {
    puts $out "\n# $label"
    foreach line [dict get $lines $key] {
      puts $out $line
    }
  }
  puts $out "\n# rule and dont-touch"
  foreach line [dict get $lines rules] {
    puts $out $line
  }
  foreach name $changed {
    puts $out [rule_line $name]
  }
  foreach line [dict get $lines flags] {
    puts $out $line
  }
  foreach name [dict keys $swapped] {
    puts $out [dont_touch_line Inst $name 1]
  }
  foreach name $changed {
    puts $out [dont_touch_line Net $name 1]
  }
  close $out
}

# swapMaster returns false, with only a warning, on a master whose pins
# differ, so the line stops the replay itself
proc gresik::swap_line {name master} {
  return "if {!\[\[\$block findInst $name\] swapMaster \[\$db findMaster $master\]\]} {error \"swapMaster of $name to $master failed\"}"
}

# new lines go at the end of their section, before the blank line that ends it
proc gresik::section_end {result section lines} {
  switch -- $section {
    cells { set keys cells }
    nets { set keys nets }
    connections { set keys connections }
    {rule and dont-touch} { set keys {rules flags} }
    default { return $result }
  }
  set end [llength $result]
  while {$end > 0 && [lindex $result $end-1] eq ""} {
    incr end -1
  }
  set added {}
  foreach key $keys {
    lappend added {*}[dict get $lines $key]
  }
  return [linsert $result $end {*}$added]
}

proc gresik::read_delta {path} {
  return [read_sections $path {rule {dont-touch off} removed masters cells nets connections {rule and dont-touch}}]
}

# pin order and supply marks of the given nets, to rebuild after an undo
proc gresik::net_states {names} {
  set block [block]
  set states {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    dict set states $name [lmap iterm [$net getITerms] {list [iterm_name $iterm] [$iterm isSpecial]}]
  }
  return $states
}

proc gresik::restore_nets {states} {
  set block [block]
  restore_order [dict map {name state} $states {lmap item $state {lindex $item 0}}]
  dict for {name state} $states {
    if {[$block findNet $name] eq "NULL"} continue
    foreach item $state {
      lassign $item iterm_name special
      if {$special} {
        [$block findITerm $iterm_name] setSpecial
      }
    }
  }
}

# The delta is applied as a full run applies its change list. On a failure
# the journal is undone and the previous change list's rule and dont-touch
# section is run again, since the journal can't restore either.
proc gresik::apply_delta {path previous_path fail_after} {
  set block [block]
  set sections [read_delta $path]
  set previous [read_changes $previous_path]

  # removed objects present, new names free, masters known
  set touched {}
  foreach command [dict get $sections removed] {
    if {[regexp {dbInst_destroy \[\$block findInst (\S+)\]} $command -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail 8 "cell $name of the previous trunk is missing"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend touched [[$iterm getNet] getName]
        }
      }
    } elseif {[regexp {dbNet_destroy \[\$block findNet (\S+)\]} $command -> name]} {
      if {[$block findNet $name] eq "NULL"} {
        fail 8 "net $name of the previous trunk is missing"
      }
      lappend touched $name
    }
  }
  check_new_objects $sections

  # Swapped cells keep their footprint, and the new master must have a
  # Liberty cell, because the timer's swap callback crashes openroad on one
  # without.
  set masters {}
  foreach command [dict get $sections masters] {
    if {![regexp {findInst ([^]\s]+)\] swapMaster \[\$db findMaster ([^]\s]+)\]} $command -> name master]} {
      fail 7 "$path: '$command' is not a master change"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail 8 "cell $name of the previous trunk is missing"
    }
    set old [$inst getMaster]
    set new [[ord::get_db] findMaster $master]
    if {$new eq "NULL"} {
      fail 8 "master $master of $name not found"
    }
    if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
      fail 8 "$name can't change from [$old getName] to $master in place, their footprints differ"
    }
    if {[sta::find_liberty_cell $master] eq "NULL"} {
      fail 8 "master $master of $name has no Liberty cell loaded"
    }
    dict set masters $name [$old getName]
  }

  foreach command [concat [dict get $sections {dont-touch off}] [dict get $sections connections]] {
    if {[regexp {findNet (\S+)\]} $command -> name]} {
      lappend touched $name
    }
  }
  set states [net_states $touched]

  # dont-touch instances whose pins the delta connects, such as partitions
  set held {}
  foreach command [dict get $sections connections] {
    if {[regexp {findITerm ([^/\]]+)/} $command -> name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [$inst isDoNotTouch]} {
        dict set held $name 1
      }
    }
  }
  foreach name [dict keys $held] {
    [$block findInst $name] setDoNotTouch 0
  }

  replay_preamble $sections
  set restore {
    foreach name [dict keys $held] {
      [$block findInst $name] setDoNotTouch 1
    }
    restore_masters $masters
    restore_nets $states
    foreach command [dict get $previous {rule and dont-touch}] {
      namespace eval ::gresik::replay $command
    }
    namespace delete ::gresik::replay
  }
  foreach label {rule {dont-touch off}} {
    foreach command [dict get $sections $label] {
      namespace eval ::gresik::replay $command
    }
  }

  odb::dbDatabase_beginEco $block
  set status [catch {replay_edits $sections {removed masters cells nets connections} $fail_after} edits options]
  if {$status} {
    odb::dbDatabase_undoEco $block
    eval $restore
    return -options $options $edits
  }
  odb::dbDatabase_endEco $block

  set status [catch {
    foreach command [dict get $sections {rule and dont-touch}] {
      namespace eval ::gresik::replay $command
    }
  } message options]
  if {$status} {
    foreach command [dict get $sections {rule and dont-touch}] {
      if {[regexp {^\[\$block (findNet|findInst) (\S+)\] setDoNotTouch} $command -> find name]} {
        set object [$block $find $name]
        if {$object ne "NULL"} {
          $object setDoNotTouch 0
        }
      }
    }
    odb::dbDatabase_undoEco $block
    eval $restore
    return -options $options $message
  }
  foreach name [dict keys $held] {
    [$block findInst $name] setDoNotTouch 1
  }
  namespace delete ::gresik::replay
  if {![odb::dbDatabase_ecoStackEmpty $block]} {
    odb::dbDatabase_commitEco $block
  }
  return $edits
}

# masters as they were before the delta, in case the journal's undo left one swapped
proc gresik::restore_masters {masters} {
  set block [block]
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
}

proc gresik::incremental_round {previous previous_plan previous_changes scope starts clock_layers root_rule
                                round_problem folder} {
  set plan_path [file join $folder plan.txt]
  gresik::engine_incremental $round_problem $previous_plan $plan_path
  set plan [load_plan $plan_path]
  set difference [plan_difference $previous $plan $scope $starts]
  set changes [file join $folder changes.tcl]
  set delta [file join $folder delta.tcl]
  write_incremental_lists $changes $delta $previous_changes $difference $starts $clock_layers
  return [dict create plan $plan plan_path $plan_path changes $changes delta $delta edits [list $root_rule $delta]]
}

proc gresik::build_incremental {options} {
  set previous_changes [file normalize [dict get $options -incremental]]
  check_file $previous_changes "previous change list"
  set previous_dir [file dirname $previous_changes]
  set previous_plan [file join $previous_dir plan.txt]
  check_file $previous_plan "previous plan"
  set instances [dict get $options -instances]
  if {![llength $instances]} {
    fail 8 "build_clock_trunk: -incremental needs -instances"
  }
  set out [file normalize [dict get $options -out]]
  if {$out eq $previous_dir} {
    fail 8 "build_clock_trunk: -out $out is the folder of the previous change list"
  }
  load_engine
  set block [block]
  set previous [load_plan $previous_plan]
  read_changes $previous_changes

  # validation
  check_orientations
  set root [trace_root [dict get $options -clock_ports] 1]
  set partitions [check_previous_trunk $previous $root]
  check_clocked $partitions
  foreach instance $instances {
    if {![dict exists $partitions $instance]} {
      fail 8 "-instances names $instance, which is not a partition instance on the trunk"
    }
  }
  set settings [settings $options $root $partitions]
  set gresik::rule_factors [dict get $options -trunk_rule]
  set scope [gresik::incremental_scope $previous_plan $instances]
  set starts [dict get $root starts]
  set scratch [file join $out scratch]
  file delete -force $scratch
  file mkdir $out $scratch

  # the removed segments taken off, as the delta's first part does
  set previous_names [database_nets $previous $starts]
  set strip [file join $scratch strip.tcl]
  set strip_out [open $strip w]
  puts $strip_out "set block \[ord::get_db_block\]"
  foreach name [dict get $scope cells] {
    puts $strip_out "\[\$block findInst $name\] setDoNotTouch 0"
    puts $strip_out "odb::dbInst_destroy \[\$block findInst $name\]"
  }
  foreach name [dict get $scope nets] {
    if {[dict get $previous_names $name] eq $name} {
      puts $strip_out "\[\$block findNet $name\] setDoNotTouch 0"
      puts $strip_out "odb::dbNet_destroy \[\$block findNet $name\]"
    }
  }
  close $strip_out

  # collection, with the arrival at every kept cell that drove a removed subtree
  set input_def [file join $scratch input.def]
  write_def $input_def
  set root_rule [file join $scratch root_rule.tcl]
  write_root_rule $root_rule [dict get $root nets] [dict get $options -clock_layers]
  set attach_pins {}
  foreach subtree [dict get $scope subtrees] {
    lassign $subtree id parent group driver
    if {$driver eq "root"} continue
    set output [output_iterm [$block findInst $driver]]
    dict set attach_pins attach$id "$driver/[[$output getMTerm] getName]"
  }
  set kept {}
  dict for {name sink} [dict get $settings clock_pins] {
    if {$name ni $instances} {
      dict set kept $name $sink
    }
  }
  set collect_settings $settings
  dict set collect_settings start_pins [dict merge [dict get $settings start_pins] $attach_pins]
  set jobs [timing_jobs $collect_settings $input_def [list $root_rule $strip] $kept 0]
  set results [run_jobs [file join $scratch collect] $jobs [dict get $settings jobs]]

  set removed_cells [dict get $scope cells]
  set geometry [lmap line [geometry_records $partitions $root] {
    if {[lindex $line 0] eq "occupied" && [lindex $line 1] in $removed_cells} continue
    set line
  }]
  set timing [lmap line [timing_records $collect_settings $results $root] {
    if {[regexp {^root_arrival attach(\d+) (.*)$} $line -> id rest]} {
      set line "attach $id $rest"
    }
    set line
  }]
  lassign [problem_records $options $settings $geometry $timing] options problem
  if {[dict get $options -model_share] ne ""} {
    lappend problem "option model_share_ps [check_ps -model_share [dict get $options -model_share]]"
  }
  foreach instance $instances {
    lappend problem "resolve $instance"
  }
  set problem_path [file join $out problem.txt]
  write_lines $problem_path $problem
  gresik::check_problem $problem_path

  # the kept instances on the previous trunk, since a re-solved subtree
  # changes the load on the kept net it hangs from
  set kept_partitions {}
  dict for {name sink} $partitions {
    if {$name ni $instances} {
      dict set kept_partitions $name $sink
    }
  }
  set before {}
  if {[dict size $kept]} {
    set jobs [timing_jobs $settings $input_def [list $root_rule] $kept 0]
    set results [run_jobs [file join $scratch before] $jobs [dict get $settings jobs]]
    foreach row [measured_latencies $settings $results $problem $kept_partitions $block] {
      dict set before [lrange $row 0 3] [lindex $row 7]
    }
  }
  set share [dict get $options -model_share]
  if {$share eq ""} {
    set share [expr {[skew_bar [mode_periods $problem]] / 9.0}]
  }

  # plan and refinement rounds, feedback to the re-solved instances only
  set round_command [list gresik::incremental_round $previous $previous_plan $previous_changes $scope $starts \
                       [dict get $options -clock_layers] $root_rule]
  lassign [refine $options $problem $scratch $settings $partitions $input_def $round_command $instances $before] \
    best round_rows round_notes

  lassign [kept_move [dict get $best measured] $before] move key
  if {abs($move) > $share} {
    lassign $key name corner mode side
    fail 9 [format "re-solving the named instances moves kept instance %s by %+.2f ps at corner %s mode %s %s, more than the model share of %.2f ps" \
              $name $move $corner $mode $side $share]
  }
  lassign [applied_round $options $problem $scratch $settings $partitions $input_def $round_command $instances $before \
             $best $round_rows $round_notes] best round_rows round_notes context

  # outputs: change list and delta first, then the one edit, then DEF and report
  file copy -force [dict get $best plan_path] [file join $out plan.txt]
  file copy -force [dict get $best changes] [file join $out changes.tcl]
  file copy -force [dict get $best delta] [file join $out delta.tcl]
  write_rounds [file join $out rounds.tsv] $round_rows $round_notes
  apply_delta [file join $out delta.tcl] $previous_changes [dict get $options -fail_after]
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
