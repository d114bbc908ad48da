source [file join [file dirname [file normalize [info script]]] common.tcl]
set trunk_dir [file normalize $::env(TRUNK_DIR)]
load_previous_trunk corners_drop.tcl
set block [ord::get_db_block]
write_def $test_out/before.def
set flags [design_flags]
check_trunk_flags test_u5_fail_after $trunk_dir/plan.txt $flags

set out $test_out/drop
file delete -force $out
set status [catch {run_incremental $out corners_drop.tcl {u_crypto0 u_crypto1} -fail_after 1} message]

# a flag the undo failed to restore must show in the comparison
if {$bad} {
  foreach cell [records $trunk_dir/plan.txt cell] {
    if {[string match *_half_* [lindex $cell 0]]} {
      [$block findInst [lindex $cell 0]] setDoNotTouch 0
      break
    }
  }
}
write_def $test_out/after.def

if {!$status} {
  error "build_clock_trunk -incremental -fail_after 1 did not fail"
}
puts $message
if {![string match *fail_after* $message]} {
  error "the command failed before the edit, not at -fail_after: $message"
}

# the delta is written before the edit and removes a cell first
if {![file exists $out/delta.tcl]} {
  error "no delta was written before the edit"
}
set destroyed ""
foreach line [read_lines $out/delta.tcl] {
  if {[regexp {odb::dbInst_destroy \[\$block findInst (\S+)\]} $line -> destroyed]} {
    break
  }
}
if {$destroyed eq ""} {
  error "the delta destroys no cell"
}
if {[$block findInst $destroyed] eq "NULL"} {
  error "the first removed cell $destroyed is not back"
}
if {[file exists $out/trunk.def]} {
  error "a DEF was written after the failure"
}

set difference [def_difference $test_out/before.def $test_out/after.def]
if {$difference ne ""} {
  error "the design changed after a failed apply, $difference"
}
set difference [flags_difference $flags [design_flags]]
if {$difference ne ""} {
  error "dont-touch or the trunk rule was not restored, $difference"
}
pass test_u5_fail_after
