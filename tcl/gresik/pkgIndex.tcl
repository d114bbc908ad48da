package ifneeded gresik 2.0 [list source [file join $dir gresik.tcl]]
