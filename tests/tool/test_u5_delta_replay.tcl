source [file join [file dirname [file normalize [info script]]] common.tcl]
set incremental_dir [file normalize $::env(INCR_DIR)]
set tool_def $incremental_dir/trunk.def

# delta header and sections
set delta [read_lines $incremental_dir/delta.tcl]
set plan_version [lindex [lindex [read_lines $incremental_dir/plan.txt] 0] 1]
set first [lindex $delta 0]
if {![string match "#*gresik*" $first] || ![regexp {\mdelta\M} $first] || ![regexp "\\m$plan_version\\M" $first]} {
  error "first line of the delta does not name the tool, the delta and plan version $plan_version: $first"
}
set labels {}
foreach line $delta {
  if {[regexp {^# (.+)$} $line -> label] && $line ne $first} {
    lappend labels $label
  }
}
set expected {rule {dont-touch off} removed masters cells nets connections {rule and dont-touch}}
if {$labels ne $expected} {
  error "delta sections are {$labels}, {$expected} expected"
}
foreach pattern {{odb::dbInst_destroy } {setDoNotTouch 0}} {
  if {[lsearch -glob $delta "*$pattern*"] < 0} {
    error "the delta holds no '$pattern'"
  }
}

# one connection left out must break the comparison
if {$bad} {
  set index [lsearch -regexp $delta {\] connect \[}]
  set delta [lreplace $delta $index $index]
}
set replayed_delta $test_out/delta.tcl
set handle [open $replayed_delta w]
puts $handle [join $delta \n]
close $handle

# whole change list on the placed design, in a fresh process
set script $test_out/full_replay.tcl
set handle [open $script w]
puts $handle [string map [list @common@ $tool_dir/common.tcl @changes@ $incremental_dir/changes.tcl \
                            @def@ $test_out/full.def @flags@ $test_out/full_flags.txt] {
source @common@
load_placed corners_drop.tcl
replay @changes@
if {[info commands build_clock_trunk] ne "" || ![catch {package present gresik}]} {
  error "the change list loaded the gresik package"
}
write_def @def@
set handle [open @flags@ w]
puts $handle [join [design_flags] \n]
close $handle
}]
close $handle
if {[catch {exec [auto_execok openroad] -no_init -no_splash -exit $script > $test_out/full_replay.log 2>@1}]} {
  error "the change list replay failed: [lindex [read_lines $test_out/full_replay.log] end]"
}

# delta on the previous trunk, here
load_previous_trunk corners_drop.tcl
replay $replayed_delta
if {[info commands build_clock_trunk] ne "" || ![catch {package present gresik}]} {
  error "the delta loaded the gresik package"
}
write_def $test_out/delta.def
set flags [design_flags]

set difference [def_difference $tool_def $test_out/delta.def]
if {$difference ne ""} {
  error "the delta replayed on the previous trunk differs from the tool's DEF, $difference"
}
set difference [def_difference $tool_def $test_out/full.def]
if {$difference ne ""} {
  error "the change list replayed on the placed design differs from the tool's DEF, $difference"
}
check_trunk_flags test_u5_delta_replay $incremental_dir/plan.txt $flags
set difference [flags_difference [read_lines $test_out/full_flags.txt] $flags]
if {$difference ne ""} {
  error "dont-touch and rules after the delta differ from those after the change list, $difference"
}
puts "[llength $delta] delta lines, [llength $flags] flagged objects"
pass test_u5_delta_replay
