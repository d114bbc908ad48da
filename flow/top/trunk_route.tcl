# the tool's routed round: a scratch copy of the top with the round's trunk,
# routed and extracted as the flow's route and extraction steps do
source $platform/setRC.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -allow_congestion

set_thread_count [expr {[info exists ::env(TRUNK_ROUTE_THREADS)] ? $::env(TRUNK_ROUTE_THREADS) : 4}]
detailed_route -or_seed 1 -or_k 0.1 -verbose 0

# the kit has one set of extraction rules, so every corner gets the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $::gresik_route_corners {
  write_spef $::gresik_route_dir/$corner.spef
}
