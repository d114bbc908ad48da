set main_period $::env(MAIN_PERIOD)

# clocks
create_clock -name clk -period $main_period [get_ports clk]

# clk_sel low selects clk at the root mux
set_case_analysis 0 [get_ports clk_sel]

# The mux output carries its own generated clock and is the master of the
# divided clock, so the half-rate latency is taken through the mux and the
# divider only.
create_generated_clock -name clk_main -combinational -divide_by 1 \
    -source [get_ports clk] [get_pins u_clk_mux/Y]

# The divided clock sits on the buffer after the divider, because one on the
# register's own output stops the stock tree builder, and on every clone of
# that buffer the builder may make.
create_generated_clock -name clk_half -divide_by 2 -master_clock clk_main \
    -source [get_pins u_clk_mux/Y] [get_pins {u_clk_half/Y clone_*_u_clk_half/Y}]

# clk_main has no period until the timer has run, so the port budgets use
# the source clock's
set port_period $main_period
source [file join [file dirname [info script]] ports.sdc]
