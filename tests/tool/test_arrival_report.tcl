source [file join [file dirname [file normalize [info script]]] common.tcl]
set trunk_dir [file normalize $::env(TRUNK_DIR)]
load_placed

set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  }
}
set corners {slow fast}
set mode_names {func ref}
if {$bad} {
  lappend mode_names test
}

set lines [read_lines $trunk_dir/arrivals.tsv]
set columns {instance corner mode side arrival insertion latency planned target error status reason}
if {[split [lindex $lines 0] \t] ne $columns} {
  error "header is '[lindex $lines 0]'"
}

set rows {}
set notes {}
foreach line [lrange $lines 1 end] {
  if {[string match "#*" $line]} {
    lappend notes $line
    continue
  }
  if {[llength $notes]} {
    error "row after the final block: $line"
  }
  set fields [split $line \t]
  if {[llength $fields] != [llength $columns]} {
    error "row has [llength $fields] fields: $line"
  }
  lassign $fields instance corner mode side arrival insertion latency planned target error status reason
  foreach value [list $arrival $insertion $latency $planned $target $error] {
    if {![string is double -strict $value]} {
      error "not a number in: $line"
    }
  }
  set key [list $instance $corner $mode $side]
  if {[dict exists $rows $key]} {
    error "two rows for $key"
  }
  dict set rows $key $status
  if {abs($arrival + $insertion - $latency) > 0.02} {
    error "latency is not arrival plus insertion: $line"
  }
  if {abs($latency - $planned - $error) > 0.02} {
    error "error is not latency minus planned: $line"
  }
  if {$status ni {ok miss unfixable off_band offset}} {
    error "status '$status': $line"
  }
  if {$status eq "ok" && $reason ne ""} {
    error "an ok row carries a reason: $line"
  }
  if {$status ne "ok" && [string trim $reason] eq ""} {
    error "$status row without a reason: $line"
  }
}

foreach instance $partitions {
  foreach corner $corners {
    foreach mode $mode_names {
      foreach side {late early} {
        if {![dict exists $rows [list $instance $corner $mode $side]]} {
          error "no row for $instance $corner $mode $side"
        }
      }
    }
  }
}
set expected [expr {[llength $partitions] * [llength $corners] * [llength $mode_names] * 2}]
if {[dict size $rows] != $expected} {
  error "[dict size $rows] rows, $expected expected"
}

# skew per corner, mode and side, and the bar
foreach corner $corners {
  foreach mode $mode_names {
    foreach side {late early} {
      set found 0
      foreach note $notes {
        if {[regexp -nocase "skew" $note] && [regexp "\\m$corner\\M" $note] && [regexp "\\m$mode\\M" $note] \
            && [regexp "\\m$side\\M" $note]} {
          incr found
        }
      }
      if {$found != 1} {
        error "$found skew lines for $corner $mode $side"
      }
    }
  }
}
if {[lsearch -regexp $notes {(?i)bar}] < 0} {
  error "the final block gives no bar"
}

# with no instance excused, every skew is inside its bar
set excused [llength [lsearch -all [dict values $rows] unfixable]]
foreach note $notes {
  if {![regexp -nocase skew $note]} {
    continue
  }
  set numbers [regexp -all -inline {[-+]?[0-9]+(?:\.[0-9]+)?} $note]
  if {[llength $numbers] < 2} {
    error "no skew and bar in: $note"
  }
  lassign $numbers skew bar
  if {!$excused && $skew > $bar} {
    error "skew above the bar: $note"
  }
}
puts "[dict size $rows] rows, [llength $notes] summary lines"
pass test_arrival_report
