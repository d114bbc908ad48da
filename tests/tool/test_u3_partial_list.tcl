source [file join [file dirname [file normalize [info script]]] common.tcl]

# the bad variant keeps the old views, so nothing has changed and the partial list is accepted
set setup corners_drop.tcl
if {$bad} {
  set setup corners.tcl
}
load_previous_trunk $setup
write_def $test_out/before.def
set flags [design_flags]

set out $test_out/partial
file delete -force $out
set status [catch {run_incremental $out $setup {u_crypto0}} message]
write_def $test_out/after.def

if {!$status} {
  error "build_clock_trunk -incremental accepted a list without u_crypto1"
}
puts $message
expect_refusal test_u3_partial_list 8 u_crypto1 $test_out/before.def $test_out/after.def $message

# the corner and the rise of the drop views at it
set corners 0
foreach {corner rise} {slow 34 fast 17} {
  if {![regexp "\\m$corner\\M" $message]} {
    continue
  }
  incr corners
  set numbers [regexp -all -inline {[0-9]+(?:\.[0-9]+)?} $message]
  if {[lsearch -exact [lmap number $numbers {expr {abs($number - $rise) <= 0.5}}] 1] < 0} {
    error "the message names $corner but not its difference of $rise ps: $message"
  }
}
if {!$corners} {
  error "the message names no corner: $message"
}

set difference [flags_difference $flags [design_flags]]
if {$difference ne ""} {
  error "dont-touch or rules changed, $difference"
}
if {[file exists $out/trunk.def]} {
  error "a DEF was written after the refusal"
}
pass test_u3_partial_list
