# The func mode under a 100 ps slew limit on every pin. The reduced
# baseline's divider output carries about 140 ps at the slow corner, so the
# judge must count it as a trunk violation.
source [file join [file dirname [info script]] .. sdc func.sdc]

set_max_transition 100 [current_design]
