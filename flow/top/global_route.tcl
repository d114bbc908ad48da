source flow/top/corners.tcl
read_db $::env(IN_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -congestion_report_file $::env(ROUTE_OUT)/congestion.rpt

write_db $::env(OUT_DB)
