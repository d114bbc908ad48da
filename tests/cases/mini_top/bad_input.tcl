set mini_dir [file dirname [file normalize [info script]]]
lappend auto_path [file join $mini_dir .. .. .. tcl]
package require gresik

set out_dir $::env(MINI_TOP_OUT)
set case $::env(CASE)
set work $out_dir/bad/$case
file mkdir $work
source $mini_dir/corners.tcl
read_def $out_dir/placed.def
set block [ord::get_db_block]

set modes [list func $mini_dir/func.sdc ref $mini_dir/ref.sdc]
set cells {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
set extra {}
set setup $mini_dir/corners.tcl
switch -- $case {
  foreign_buffer {
    set expected 5
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] u_foreign]
    $buffer setLocation 70200 45090
    $buffer setPlacementStatus PLACED
    set hub_clk [$block findITerm u_hub/clk]
    set clock_net [$hub_clk getNet]
    $hub_clk disconnect
    [$buffer findITerm A] connect $clock_net
    set net [odb::dbNet_create $block n_foreign]
    [$buffer findITerm Y] connect $net
    $hub_clk connect $net
  }
  rotated {
    set expected 1
    set hub [$block findInst u_hub]
    $hub setPlacementStatus PLACED
    $hub setOrient R90
    $hub setPlacementStatus FIRM
  }
  open_select {
    set expected 4
    set modes [list func $mini_dir/func.sdc ref $mini_dir/bad/ref_open.sdc]
  }
  no_tree_arcs {
    set expected 2
    set setup $mini_dir/bad/corners_notree.tcl
  }
  missing_option {
    set expected 8
    set cells {}
  }
  narrow_rule {
    set expected 8
    set extra [list -trunk_rule {0.5 2}]
  }
  fail_after {
    set expected 8
    set extra [list -fail_after $::env(FAIL_AFTER)]
  }
  default {
    error "unknown case $case"
  }
}

write_def $work/before.def
set status [catch {
  build_clock_trunk -clock_ports {clk ref_clk} -modes $modes -corners {slow fast} \
    -setup_script $setup -cells $cells -out $work/trunk -rounds 1 -jobs 3 -reserve_ratio {} {*}$extra
} message]
write_def $work/after.def

if {!$status} {
  error "$case: build_clock_trunk passed, GCTS-$expected expected"
}
if {![string match "GCTS-$expected:*" $message]} {
  error "$case: GCTS-$expected expected, got: $message"
}
set in [open $work/before.def]
set before [read $in]
close $in
set in [open $work/after.def]
set after [read $in]
close $in
if {$before ne $after} {
  error "$case: the design changed although the command failed"
}
puts "bad input $case: $message; design unchanged"
