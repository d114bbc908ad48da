source [file join [file dirname [file normalize [info script]]] common.tcl]
set trunk_dir [file normalize $::env(TRUNK_DIR)]
load_previous_trunk corners_flavors.tcl
set block [ord::get_db_block]

# the first RVT pad of the previous trunk goes to SLVT in place
set pad [lsearch -inline -index 6 [lsearch -all -inline -index 1 -glob [records $trunk_dir/plan.txt cell] *_R] pad]
if {$pad eq ""} {
  error "the first test's plan has no RVT pad"
}
set out $test_out/swap
lassign [write_swap_lists $out [lindex $pad 0] [regsub {_R$} [lindex $pad 1] _SL]] cell from to

# the delta changes the master between clearing and setting the flag
set delta [read_lines $out/delta.tcl]
set masters [lrange $delta [lsearch -exact $delta "# masters"] [lsearch -exact $delta "# cells"]]
if {[lsearch -glob $masters "*findInst $cell\\] swapMaster *findMaster $to\\]*"] < 0} {
  error "the delta holds no master change of $cell to $to"
}
foreach value {0 1} {
  if {[lsearch -exact $delta "\[\$block findInst $cell\] setDoNotTouch $value"] < 0} {
    error "the delta does not set dont-touch $value on $cell"
  }
}
set changes [read_lines $out/changes.tcl]
if {[lsearch -glob $changes "*findMaster $to\\] $cell\\]"] < 0} {
  error "the change list does not create $cell as $to"
}

# a swap line without its cell's new master, and a new master without its
# swap line, are refused
set previous [gresik::load_plan $trunk_dir/plan.txt]
set starts [dict get [gresik::trace_root {clk ref_clk} 1] starts]
set lone_swap [dict replace $previous swap [list [list $cell $from $to [lindex $pad 5]]]]
set lone_master [dict replace $previous cell [lmap entry [dict get $previous cell] {
  if {[lindex $entry 0] eq $cell} {
    lset entry 1 $to
  }
  set entry
}]]
foreach {name merged} [list "swap line" $lone_swap "new master" $lone_master] {
  if {![catch {gresik::plan_difference $previous $merged {cells {} nets {}} $starts} message]} {
    error "a lone $name of $cell was accepted"
  }
  if {![string match "GCTS-7:*$cell*" $message]} {
    error "a lone $name of $cell: GCTS-7 naming the cell expected, got: $message"
  }
}

# one master change left out must break the comparison
if {$bad} {
  set delta [lsearch -all -inline -not -glob $delta "*swapMaster*"]
  set handle [open $out/delta.tcl w]
  puts $handle [join $delta \n]
  close $handle
}

# whole change list on the placed design, and the delta replayed on the
# previous trunk, each in a fresh process
foreach {name setup} [list full {load_placed corners_flavors.tcl} replay {load_previous_trunk corners_flavors.tcl}] {
  set script $test_out/$name.tcl
  set handle [open $script w]
  puts $handle [string map [list @common@ $tool_dir/common.tcl @setup@ $setup @out@ $test_out/$name \
                              @script@ [expr {$name eq "full" ? "$out/changes.tcl" : "$out/delta.tcl"}]] {
source @common@
@setup@
replay @script@
write_def @out@.def
set handle [open @out@_flags.txt w]
puts $handle [join [design_flags] \n]
close $handle
}]
  close $handle
  run_fresh $script $test_out/$name.log
}

# the delta by the tool's own apply, here
gresik::apply_delta $out/delta.tcl $trunk_dir/changes.tcl ""
write_def $test_out/apply.def
set flags [design_flags]

set inst [$block findInst $cell]
if {[[$inst getMaster] getName] ne $to || ![$inst isDoNotTouch]} {
  error "$cell is [[$inst getMaster] getName], dont-touch [$inst isDoNotTouch], after the apply"
}
foreach name {full replay} {
  set difference [def_difference $test_out/$name.def $test_out/apply.def]
  if {$difference ne ""} {
    error "the $name DEF differs from the applied delta's, $difference"
  }
  set difference [flags_difference [read_lines $test_out/${name}_flags.txt] $flags]
  if {$difference ne ""} {
    error "dont-touch and rules after the $name differ from those after the apply, $difference"
  }
}
check_trunk_flags test_w5_swap_replay $out/plan.txt $flags
puts "$cell swapped from $from to $to, full list, delta replay and apply agree"
pass test_w5_swap_replay
