source flow/top/gresik_settings.tcl

build_clock_trunk {*}$trunk_options
