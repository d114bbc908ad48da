source [file join [file dirname [file normalize [info script]]] common.tcl]
set trunk_dir [file normalize $::env(TRUNK_DIR)]
set named {u_crypto0 u_crypto1}
load_previous_trunk corners_drop.tcl
set block [ord::get_db_block]

# the bad variant reads the good run's outputs against a previous change list
# with one kept cell moved by a site, to save a second run
if {$bad} {
  set out [file normalize $::env(INCR_DIR)]
} else {
  set out $test_out/drop
  run_incremental $out corners_drop.tcl $named
  write_def $test_out/after.def
  set difference [def_difference $out/trunk.def $test_out/after.def]
  if {$difference ne ""} {
    error "the tool's DEF differs from its database, $difference"
  }
}
set old_plan $trunk_dir/plan.txt
set new_plan $out/plan.txt

# owner sets from the previous plan
set parent {}
foreach segment [records $old_plan segment] {
  dict set parent [lindex $segment 0] [lindex $segment 1]
}
set cell_segment {}
foreach cell [records $old_plan cell] {
  dict set cell_segment [lindex $cell 0] [lindex $cell 5]
}
set net_segment {}
foreach net [records $old_plan net] {
  dict set net_segment [lindex $net 0] [lindex $net 1]
}
set partitions {}
set owners {}
foreach conn [records $old_plan conn] {
  lassign $conn net inst pin
  if {$inst eq "PIN" || [dict exists $cell_segment $inst]} {
    continue
  }
  set object [$block findInst $inst]
  if {$object eq "NULL"} {
    error "plan instance $inst is not in the design"
  }
  if {![[$object getMaster] isBlock]} {
    continue
  }
  lappend partitions $inst
  for {set segment [dict get $net_segment $net]} {$segment >= 0} {set segment [dict get $parent $segment]} {
    dict lappend owners $segment $inst
  }
}
if {[llength $partitions] != 5} {
  error "the previous plan connects [llength $partitions] partitions, 5 expected"
}

set removed_segments {}
dict for {segment members} $owners {
  set outside 0
  foreach member $members {
    if {$member ni $named} {
      set outside 1
    }
  }
  if {!$outside} {
    lappend removed_segments $segment
  }
}
if {![llength $removed_segments] || [llength $removed_segments] == [dict size $parent]} {
  error "segments removed: {$removed_segments} of [dict size $parent]"
}

# names by their fate: kept, removed, new, or left out of the comparison
set fate {}
dict for {cell segment} $cell_segment {
  dict set fate $cell [expr {$segment in $removed_segments ? "removed" : "kept"}]
}
set old_nets [design_nets $old_plan]
dict for {net segment} $net_segment {
  set removed [expr {$segment in $removed_segments}]
  set name [dict get $old_nets $net]
  if {$name ne $net} {
    # a start's own net stays, with other pins once its segment is planned again
    dict set fate $name [expr {$removed ? "skip" : "kept"}]
  } else {
    dict set fate $net [expr {$removed ? "removed" : "kept"}]
  }
}
foreach partition $partitions {
  dict set fate $partition [expr {$partition in $named ? "skip" : "kept"}]
}
foreach cell [records $new_plan cell] {
  if {![dict exists $fate [lindex $cell 0]]} {
    dict set fate [lindex $cell 0] new
  }
}
foreach name [dict values [design_nets $new_plan]] {
  if {![dict exists $fate $name]} {
    dict set fate $name new
  }
}

# objects a change list line names; a cell's setup lines follow its create line
proc line_names {line created} {
  set names {}
  foreach pattern {
    {dbInst_create \$block \[\$db findMaster \S+\] (\S+)\]}
    {dbNet_create \$block (\S+)\]}
    {findInst (\S+)\]}
    {findNet (\S+)\]}
    {findITerm ([^/\s]+)/\S+\]}
  } {
    foreach {match name} [regexp -all -inline $pattern $line] {
      lappend names $name
    }
  }
  if {![llength $names] && [string match {$inst *} $line]} {
    return $created
  }
  return $names
}

# per section, the kept lines in order, and the lines that follow a new object's first line
proc kept_lines {path fate} {
  set kept {}
  set late {}
  set section preamble
  set created {}
  set seen_new 0
  foreach line [read_lines $path] {
    if {[regexp {^# (.+)$} $line -> label] && ![string match "*gresik*" $label]} {
      set section $label
      set seen_new 0
      continue
    }
    set names [line_names $line $created]
    if {[string match {*dbInst_create*} $line]} {
      set created $names
    }
    set kinds [lsort -unique [lmap name $names {expr {[dict exists $fate $name] ? [dict get $fate $name] : [continue]}}]]
    if {"new" in $kinds} {
      set seen_new 1
    }
    if {$kinds eq "kept"} {
      dict lappend kept $section $line
      if {$seen_new} {
        dict lappend late $section $line
      }
    }
  }
  return [list $kept $late]
}

set old_changes [read_lines $trunk_dir/changes.tcl]
if {$bad} {
  set kept_cell [lindex [dict keys [dict filter $cell_segment script {cell segment} {
    expr {$segment ni $removed_segments}
  }]] 0]
  set index [lsearch -regexp $old_changes "dbInst_create .* $kept_cell\\\]"]
  set location_index [expr {$index + 2}]
  set line [lindex $old_changes $location_index]
  if {![regexp {^\$inst setLocation (\d+) (\d+)$} $line -> x y]} {
    error "no location line after the create of $kept_cell: $line"
  }
  set old_changes [lreplace $old_changes $location_index $location_index "\$inst setLocation [expr {$x + 54}] $y"]
}
set old_copy $test_out/old_changes.tcl
set handle [open $old_copy w]
puts $handle [join $old_changes \n]
close $handle

lassign [kept_lines $old_copy $fate] old_kept
lassign [kept_lines $out/changes.tcl $fate] new_kept new_late
set kept_count 0
foreach section [lsort -unique [concat [dict keys $old_kept] [dict keys $new_kept]]] {
  set before [expr {[dict exists $old_kept $section] ? [dict get $old_kept $section] : {}}]
  set after [expr {[dict exists $new_kept $section] ? [dict get $new_kept $section] : {}}]
  for {set i 0} {$i < max([llength $before], [llength $after])} {incr i} {
    if {[lindex $before $i] ne [lindex $after $i]} {
      error "section '$section', kept line [expr {$i + 1}]: '[lindex $before $i]' became '[lindex $after $i]'"
    }
  }
  incr kept_count [llength $before]
}
dict for {section lines} $new_late {
  error "section '$section' holds [llength $lines] kept lines after new ones, first '[lindex $lines 0]'"
}
foreach section {cells nets connections {rule and dont-touch}} {
  if {![dict exists $old_kept $section]} {
    error "no kept line in section '$section' of the previous change list"
  }
}

# removed names are never used again
foreach line [read_lines $out/changes.tcl] {
  foreach name [line_names $line {}] {
    if {[dict exists $fate $name] && [dict get $fate $name] eq "removed"} {
      error "the new change list names removed $name: $line"
    }
  }
}

# common target, offsets and the kept records of the plan
set old_lines [read_lines $old_plan]
set new_lines [read_lines $new_plan]
foreach kind {target offset} {
  set before [lsearch -all -inline -regexp $old_lines "^$kind "]
  set after [lsearch -all -inline -regexp $new_lines "^$kind "]
  if {![llength $before] || $before ne $after} {
    error "$kind records changed from {$before} to {$after}"
  }
}
set position -1
foreach line $old_lines {
  lassign $line kind name
  switch -- $kind {
    segment { set keep [expr {$name ni $removed_segments}] }
    cell { set keep [expr {[dict get $fate $name] eq "kept"}] }
    net { set keep [expr {[dict get $net_segment $name] ni $removed_segments}] }
    predicted { set keep [expr {$name ni $named}] }
    default { set keep 0 }
  }
  if {!$keep} {
    continue
  }
  set found [lsearch -exact -start [expr {$position + 1}] $new_lines $line]
  if {$found < 0} {
    error "kept plan record missing or out of order: $line"
  }
  set position $found
}

# new names and segment ids follow the highest previous ones
set kept_names {}
dict for {cell segment} $cell_segment {
  if {$segment ni $removed_segments} {
    dict set kept_names $cell 1
  }
}
dict for {net segment} $net_segment {
  if {$segment ni $removed_segments} {
    dict set kept_names $net 1
  }
}
foreach {kind pattern} {cell {^gcts_(main|half)_[a-z]+_(\d+)$} net {^gcts_net_(main|half)_(\d+)$}} {
  set highest {}
  foreach record [records $old_plan $kind] {
    if {[regexp $pattern [lindex $record 0] -> group number]} {
      dict set highest $group [expr {max($number, [dict exists $highest $group] ? [dict get $highest $group] : -1)}]
    }
  }
  foreach record [records $new_plan $kind] {
    set name [lindex $record 0]
    if {[dict exists $kept_names $name]} {
      continue
    }
    if {![regexp $pattern $name -> group number]} {
      error "new $kind $name does not follow the naming"
    }
    if {[dict exists $highest $group] && $number <= [dict get $highest $group]} {
      error "new $kind $name does not continue after [dict get $highest $group]"
    }
  }
}
set highest_segment [tcl::mathfunc::max {*}[dict keys $parent]]
foreach segment [records $new_plan segment] {
  set id [lindex $segment 0]
  if {[dict exists $parent $id] && $id ni $removed_segments} {
    continue
  }
  if {$id <= $highest_segment} {
    error "new segment $id does not follow $highest_segment"
  }
}

puts "removed segments {$removed_segments}, $kept_count kept lines carried over"
pass test_incremental_keep
