set main_period $::env(MAIN_PERIOD)

# clocks
create_clock -name clk -period $main_period [get_ports clk]

# clk_sel low selects clk at the root mux
set_case_analysis 0 [get_ports clk_sel]

# The mux output carries its own generated clock, the master of the divided
# clock, so that OpenSTA takes the half-rate latency through the mux and the
# divider only.
create_generated_clock -name clk_main -combinational -divide_by 1 \
    -source [get_ports clk] [get_pins u_clk_mux/Y]

# Defined on the buffer after the divider: a generated clock on the divider's
# own output stops the stock tree builder. That builder may also clone the
# buffer, and each clone must carry the same clock.
create_generated_clock -name clk_half -divide_by 2 -master_clock clk_main \
    -source [get_pins u_clk_mux/Y] [get_pins {u_clk_half/Y clone_*_u_clk_half/Y}]

# A generated clock has no period until the timer has run once, so the
# port budgets take the period of the source clock.
set port_period $main_period
source [file join [file dirname [info script]] ports.sdc]
