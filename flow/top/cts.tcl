source flow/top/corners.tcl
read_db $::env(PLACED_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source flow/top/cells.tcl
set_routing_layers -signal M2-M7 -clock M6-M7

source $::env(CTS_SCRIPT)

write_db $::env(CTS_OUT)/$::env(DESIGN).odb
