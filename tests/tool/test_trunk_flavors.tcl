source [file join [file dirname [file normalize [info script]]] common.tcl]
set trunk_dir [file normalize $::env(TRUNK_DIR)]
set log_path [file join [file dirname [file dirname $trunk_dir]] test_r1_root_segment.log]

# flavor of every planned cell: the plan's own field, or the master's suffix
set suffixes {SL SLVT L LVT R RVT SRAM SRAM}
set expected {}
foreach cell [records $trunk_dir/plan.txt cell] {
  lassign $cell name master
  if {[llength $cell] > 7} {
    set flavor [lindex $cell 7]
  } elseif {[regexp {_(SL|L|R|SRAM)$} $master -> suffix]} {
    set flavor [dict get $suffixes $suffix]
  } else {
    error "planned cell $name has master $master of no known flavor"
  }
  dict set expected $name "$master $flavor"
}
set leakage [records $trunk_dir/plan.txt leakage]

# the report's final block and the tool's log must each list them
set report {}
foreach line [read_lines $trunk_dir/arrivals.tsv] {
  if {[regexp {^# (trunk .*)$} $line -> text]} {
    lappend report $text
  }
}
set log {}
foreach line [read_lines $log_path] {
  if {[regexp {^gresik-cts: (trunk .*)$} $line -> text]} {
    lappend log $text
  }
}

# a cell left out of the report must be caught
if {$bad} {
  set report [lreplace $report 0 0]
}

foreach {source lines} [list report $report log $log] {
  set listed {}
  foreach line $lines {
    if {[regexp {^trunk cell (\S+) (\S+) (\S+)$} $line -> name master flavor]} {
      dict set listed $name "$master $flavor"
    }
  }
  dict for {name cell} $expected {
    if {![dict exists $listed $name]} {
      error "the $source does not list trunk cell $name"
    }
    if {[dict get $listed $name] ne $cell} {
      error "the $source gives trunk cell $name as [dict get $listed $name], the plan $cell"
    }
  }
  if {[dict size $listed] != [dict size $expected]} {
    error "the $source lists [dict size $listed] trunk cells, the plan [dict size $expected]"
  }
  if {![llength $leakage]} {
    if {[lsearch -exact $lines "trunk leakage at the fast corner not given by the plan"] < 0} {
      error "the plan gives no leakage and the $source does not say so"
    }
  }
  foreach entry $leakage {
    lassign $entry corner value
    set found [lsearch -inline -regexp $lines "^trunk leakage $corner \[0-9.\]+ nW$"]
    if {$found eq "" || abs([lindex $found 3] - $value) > 0.001} {
      error "the $source does not give the plan's leakage of $value nW at corner $corner"
    }
  }
  if {[lsearch -regexp $lines {^trunk flavors }] < 0} {
    error "the $source gives no count of flavors"
  }
}
puts "[dict size $expected] trunk cells and [llength $leakage] leakage figures in the report and the log"
pass test_trunk_flavors
