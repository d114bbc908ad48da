# The func constraints with the port budgets taken from the period of the
# generated clock clk_main, which is still 0 when the constraints are read.
# check_sdc must refuse the lane delays that result.
set main_period $::env(MAIN_PERIOD)
set sdc_dir [file join [file dirname [info script]] .. sdc]

create_clock -name clk -period $main_period [get_ports clk]
set_case_analysis 0 [get_ports clk_sel]
create_generated_clock -name clk_main -combinational -divide_by 1 \
    -source [get_ports clk] [get_pins u_clk_mux/Y]
create_generated_clock -name clk_half -divide_by 2 -master_clock clk_main \
    -source [get_pins u_clk_mux/Y] [get_pins {u_clk_half/Y clone_*_u_clk_half/Y}]

set port_period [get_property [get_clocks clk_main] period]
source [file join $sdc_dir ports.sdc]
