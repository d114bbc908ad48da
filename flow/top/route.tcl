source flow/top/corners.tcl
read_db $::env(IN_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7

# detailed route
# The global routes come from the database, repaired at their parasitics.
# The seed is the only option that differs between the three baseline runs.
# It acts only through -or_k, the share of each worker's first net order
# that is shuffled, and the router ignores it while that is 0.
if {![grt::have_routes]} { error "route: $::env(IN_DB) has no global routes" }
set_thread_count $::env(ROUTE_THREADS)
detailed_route -or_seed $::env(ROUTE_SEED) -or_k 0.1 -output_drc $::env(ROUTE_OUT)/drc.rpt -verbose 1
check_placement -verbose

# filler cells, the platform's list in every threshold voltage
# Every gap of a row is filled, so that the n-well of each cell reaches a tap
# through its neighbours. A gap beside a cell of one voltage takes fillers of
# that voltage, so all four are listed.
set fill_cells {}
foreach vt {R L SL SRAM} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose

# supply pins of the cells added since the grid was built
global_connect

write_db $::env(ROUTE_OUT)/$::env(DESIGN).odb
