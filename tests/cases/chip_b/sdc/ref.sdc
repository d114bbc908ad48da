set main_period $::env(MAIN_PERIOD)
set ref_period $::env(REF_PERIOD)

# clocks
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]

# clk_sel high selects ref_clk at the root mux
set_case_analysis 1 [get_ports clk_sel]

# generated clocks as in func.sdc
create_generated_clock -name clk_main -combinational -divide_by 1 \
    -source [get_ports ref_clk] [get_pins u_clk_mux/Y]
create_generated_clock -name clk_half -divide_by 2 -master_clock clk_main \
    -source [get_pins u_clk_mux/Y] [get_pins {u_clk_half/Y clone_*_u_clk_half/Y}]

# clk_main has no period until the timer has run, so the port budgets use
# the source clock's
set port_period $ref_period
source [file join [file dirname [info script]] ports.sdc]
