# The func mode under a 25 ps slew limit on every pin. The divider's output
# net (clk_div_qn) carries 41.0 ps on the reduced tool top, over 100 ps on
# the reduced baseline and 36 ps on the full baseline's buffered net to the
# clone after its tree step's repair, so the judge must count a pin of it as
# a trunk violation in either configuration. Port nets break the limit too.
source [file join [file dirname [info script]] .. sdc func.sdc]

set_max_transition 25 [current_design]
