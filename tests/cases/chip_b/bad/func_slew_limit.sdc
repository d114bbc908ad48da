# The func mode under a 25 ps slew limit on every pin, as for the first
# arrangement, so that the judge must count a pin of the divider's output
# net (clk_div_qn) as a trunk violation wherever that net carries more.
source [file join [file dirname [info script]] .. sdc func.sdc]

set_max_transition 25 [current_design]
