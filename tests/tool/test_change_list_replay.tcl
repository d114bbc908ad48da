source [file join [file dirname [file normalize [info script]]] common.tcl]
set trunk_dir [file normalize $::env(TRUNK_DIR)]

set changes [read_lines $trunk_dir/changes.tcl]
set first [lindex $changes 0]
set plan_version [lindex [lindex [read_lines $trunk_dir/plan.txt] 0] 1]
if {![string match "#*gresik*" $first] || ![regexp "\\mversion $plan_version\\M" $first]} {
  error "first line of the change list does not name the tool and plan version $plan_version: $first"
}

# one connection left out must break the comparison
if {$bad} {
  set index [lsearch -regexp $changes {\] connect \[}]
  set changes [lreplace $changes $index $index]
}
set replay $test_out/changes.tcl
set out [open $replay w]
puts $out [join $changes \n]
close $out

# replay on a fresh database without the package
load_placed
source $replay
if {[info commands build_clock_trunk] ne "" || ![catch {package present gresik}]} {
  error "the change list loaded the gresik package"
}
write_def $test_out/replay.def

set difference [def_difference $trunk_dir/trunk.def $test_out/replay.def]
if {$difference ne ""} {
  error "replayed DEF differs from the tool's, $difference"
}
pass test_change_list_replay
