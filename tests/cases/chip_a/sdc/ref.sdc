set main_period $::env(MAIN_PERIOD)
set ref_period $::env(REF_PERIOD)

# clocks
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]

# clk_sel high selects ref_clk at the root mux
set_case_analysis 1 [get_ports clk_sel]

# See func.sdc for why the mux output and the divider output each carry a
# generated clock.
create_generated_clock -name clk_main -combinational -divide_by 1 \
    -source [get_ports ref_clk] [get_pins u_clk_mux/Y]
create_generated_clock -name clk_half -divide_by 2 -master_clock clk_main \
    -source [get_pins u_clk_mux/Y] [get_pins {u_clk_half/Y clone_*_u_clk_half/Y}]

# A generated clock has no period until the timer has run once, so the
# port budgets take the period of the source clock.
set port_period $ref_period
source [file join [file dirname [info script]] ports.sdc]
