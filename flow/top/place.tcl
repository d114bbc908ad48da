source flow/top/corners.tcl
read_db $::env(IN_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source flow/top/cells.tcl
set_dont_use $dont_use_cells

# global placement
buffer_ports
global_placement -density 0.60 -pad_left 0 -pad_right 0

set root_cells [lmap name {u_clk_tie u_clk_sel_inv u_clk_mux u_clk_div u_clk_half} {[ord::get_db_block] findInst $name}]
foreach inst $root_cells { $inst setPlacementStatus PLACED }

# repeaters
estimate_parasitics -placement
repair_design -verbose

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $::env(OUT_DB)
