source [file join [file dirname [file normalize [info script]]] common.tcl]
set trunk_dir [file normalize $::env(TRUNK_DIR)]
load_previous_trunk corners_flavors.tcl
set block [ord::get_db_block]
write_def $test_out/before.def
set flags [design_flags]

set pad [lsearch -inline -index 6 [lsearch -all -inline -index 1 -glob [records $trunk_dir/plan.txt cell] *_R] pad]
if {$pad eq ""} {
  error "the first test's plan has no RVT pad"
}
set out $test_out/swap
lassign [write_swap_lists $out [lindex $pad 0] [regsub {_R$} [lindex $pad 1] _SL]] cell from to

# the delta removes nothing, so its first edit is the master change
set sections [gresik::read_delta $out/delta.tcl]
if {[llength [dict get $sections removed]] || [llength [dict get $sections masters]] != 1} {
  error "the delta's first edit is not the master change of $cell"
}
set status [catch {gresik::apply_delta $out/delta.tcl $trunk_dir/changes.tcl 1} message]

# a master left swapped by the undo must show in the comparison
set inst [$block findInst $cell]
if {$bad} {
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $to]
  $inst setDoNotTouch 1
}
write_def $test_out/after.def

if {!$status} {
  error "the delta's apply with -fail_after 1 did not fail"
}
puts $message
if {![string match *fail_after* $message]} {
  error "the apply failed before the master change, not at -fail_after: $message"
}
if {[[$inst getMaster] getName] ne $from || ![$inst isDoNotTouch]} {
  error "$cell is [[$inst getMaster] getName], dont-touch [$inst isDoNotTouch], after the failed apply"
}
set difference [def_difference $test_out/before.def $test_out/after.def]
if {$difference ne ""} {
  error "the design changed after a failed apply, $difference"
}
set difference [flags_difference $flags [design_flags]]
if {$difference ne ""} {
  error "dont-touch or the trunk rule was not restored, $difference"
}
pass test_w5_swap_fail_after
