# The flow runs in the func mode with ref_clk declared too, so that port
# buffering leaves both clock ports alone.
source [file join [file dirname [info script]] func.sdc]

create_clock -name ref_clk -period $::env(REF_PERIOD) [get_ports ref_clk]
set_clock_groups -physically_exclusive -group {clk clk_main clk_half} -group {ref_clk}
