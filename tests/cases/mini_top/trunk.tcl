set mini_dir [file dirname [file normalize [info script]]]
lappend auto_path [file join $mini_dir .. .. .. tcl]
package require gresik

set out_dir $::env(MINI_TOP_OUT)
source $mini_dir/corners.tcl
read_def $out_dir/placed.def

set trunk_cells {
  BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
}
set fail_after [expr {[info exists ::env(FAIL_AFTER)] ? $::env(FAIL_AFTER) : ""}]

# trims in this die are too short for rises at a ratio of 1.3, so the
# reserve is left as the first release made it
build_clock_trunk -clock_ports {clk ref_clk} \
  -modes [list func $mini_dir/func.sdc ref $mini_dir/ref.sdc] -corners {slow fast} \
  -setup_script $mini_dir/corners.tcl -cells $trunk_cells -out $out_dir/trunk \
  -rounds 2 -jobs 3 -keep_scratch -fail_after $fail_after -reserve_ratio {}
