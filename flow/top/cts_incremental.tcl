source flow/top/gresik_settings.tcl

# the previous trunk, as its change list left it on the placed database
source $::env(PREVIOUS_CHANGES)

build_clock_trunk {*}$trunk_options -incremental $::env(PREVIOUS_CHANGES) -instances $::env(CHANGED_INSTANCES)
