# The tool's routed round takes its scratch copy through the flow's own
# repair, route and extraction steps, each in a process of its own with the
# settings that make gives them, so that the routed arrivals are those that
# the judge will see after the flow, seed 1.
set dir $::gresik_route_dir
set threads [expr {[info exists ::env(TRUNK_ROUTE_THREADS)] ? $::env(TRUNK_ROUTE_THREADS) : 4}]
write_db $dir/tree.odb

proc flow_stage {dir threads name script settings} {
  set command [list env {*}$settings openroad -no_init -no_splash -threads $threads -exit $script]
  if {[catch {exec {*}$command >& $dir/$name.log}]} {
    error "trunk_route: the $name step failed, see $dir/$name.log"
  }
}

# repairs after the tree
flow_stage $dir $threads repair_setup flow/top/repair.tcl [list REPAIR=setup TOP_CORNERS=slow \
  IN_DB=$dir/tree.odb OUT_DB=$dir/repair_setup.odb ADDED_LIST=$dir/added_setup.txt]
flow_stage $dir $threads repair_fast flow/top/repair.tcl [list REPAIR=hold TOP_CORNERS=fast \
  IN_DB=$dir/repair_setup.odb OUT_DB=$dir/repair_fast.odb ADDED_LIST=$dir/added_fast.txt]
flow_stage $dir $threads repair_slow flow/top/repair.tcl [list REPAIR=hold TOP_CORNERS=slow \
  IN_DB=$dir/repair_fast.odb OUT_DB=$dir/repair_hold.odb ADDED_LIST=$dir/added_slow.txt]

# global route and its repairs
flow_stage $dir $threads global_route flow/top/global_route.tcl [list TOP_CORNERS=slow \
  IN_DB=$dir/repair_hold.odb OUT_DB=$dir/unrepaired.odb ROUTE_OUT=$dir]
set from $dir/unrepaired.odb
foreach {name repair corner} {routed_setup setup slow routed_fast hold fast routed_slow hold slow} {
  flow_stage $dir $threads $name flow/top/repair_routed.tcl [list REPAIR=$repair TOP_CORNERS=$corner \
    IN_DB=$from OUT_DB=$dir/$name.odb ROUTE_OUT=$dir ADDED_LIST=$dir/added_$name.txt LEFT_LIST=$dir/left_$name.txt]
  set from $dir/$name.odb
}

# detailed route on the first seed, extraction, and the routed design
flow_stage $dir $threads route flow/top/route.tcl [list IN_DB=$from ROUTE_OUT=$dir ROUTE_SEED=1 ROUTE_THREADS=$threads]
flow_stage $dir $threads extract flow/top/extract.tcl [list IN_DB=$dir/$::env(DESIGN).odb EXTRACT_OUT=$dir]
flow_stage $dir $threads write_def flow/judge/write_def.tcl [list STREAM_DB=$dir/$::env(DESIGN).odb STREAM_DEF=$dir/routed.def]
foreach corner $::gresik_route_corners {
  if {![file exists $dir/$corner.spef]} {
    error "trunk_route: the extraction wrote no $corner.spef"
  }
}
