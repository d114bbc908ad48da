# The func constraints of chip_b with the first arrangement's port budgets,
# which split the lanes among four links. check_sdc must refuse the lane
# delays that result.
set main_period $::env(MAIN_PERIOD)
set first_sdc_dir [file join [file dirname [info script]] .. .. chip_a sdc]

create_clock -name clk -period $main_period [get_ports clk]
set_case_analysis 0 [get_ports clk_sel]
create_generated_clock -name clk_main -combinational -divide_by 1 \
    -source [get_ports clk] [get_pins u_clk_mux/Y]
create_generated_clock -name clk_half -divide_by 2 -master_clock clk_main \
    -source [get_pins u_clk_mux/Y] [get_pins {u_clk_half/Y clone_*_u_clk_half/Y}]

set port_period $main_period
source [file join $first_sdc_dir ports.sdc]
