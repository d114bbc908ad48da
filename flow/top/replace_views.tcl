# Takes another case's placed database onto this case's partition views.
# The source is written as DEF with its own views, and read back over the
# new abstracts, which keep the outlines and pins.
if {$::env(REPLACE_STEP) eq "write"} {
  read_db $::env(IN_DB)
  write_def $::env(DEF)
  exit
}

source flow/top/corners.tcl
read_def $::env(DEF)

# DEF holds no global connection rules, and without them the route step's
# global_connect leaves every cell added after this point, and the fill, on
# no supply net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# legality
check_placement -verbose
set block [ord::get_db_block]
foreach master $partition_masters {
  set copies [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $master]]
  puts "replace_views: $copies copies of $master on [file normalize $partitions_dir/$master/views/$master.lef]"
}
write_db $::env(OUT_DB)
