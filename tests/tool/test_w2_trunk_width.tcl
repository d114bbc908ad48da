source [file join [file dirname [file normalize [info script]]] common.tcl]
load_placed

# twice the minimum width is 0.064 um on M6, which the width table lacks;
# the bad twin's minimum width is legal and must not be refused
set width_factor 2
if {$bad} {
  set width_factor 1
}

write_def $test_out/before.def
set flags [design_flags]
set status [catch {run_trunk $test_out/trunk -trunk_rule [list $width_factor 2]} message]
write_def $test_out/after.def

if {!$status} {
  error "build_clock_trunk accepted a trunk rule of width factor $width_factor"
}
expect_refusal test_w2_trunk_width 8 M6 $test_out/before.def $test_out/after.def $message
if {![string match "*width table*" $message]} {
  error "the refusal does not name the width table: $message"
}
set difference [flags_difference $flags [design_flags]]
if {$difference ne ""} {
  error "dont-touch or a rule changed after the refusal, $difference"
}
if {[[ord::get_db_block] findNonDefaultRule gresik_trunk] ne "NULL"} {
  error "the trunk rule was created although the command was refused"
}
puts $message
pass test_w2_trunk_width
