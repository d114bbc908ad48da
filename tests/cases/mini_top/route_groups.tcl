# The global route's parasitics stand in for a detailed route here. Each
# group's trunk nets are then scaled by their own factor, so that the routed
# arrivals of the two groups move apart from what the global route gave.
# The body runs in a scope of its own so that no global of the caller is
# overwritten.
apply {{route_dir corners} {
  set factors {half 1.4 main 0.8}
  if {[info exists ::env(ROUTE_GROUPS_FACTORS)] && $::env(ROUTE_GROUPS_FACTORS) ne ""} {
    set factors $::env(ROUTE_GROUPS_FACTORS)
  }

  set_routing_layers -signal M2-M7 -clock M6-M7
  global_route -allow_congestion

  # the estimator adds the corner to the file name when more than one is loaded
  set estimate [file join $route_dir estimate.spef]
  estimate_parasitics -global_routing -spef_file $estimate

  # capacitance and resistance of every trunk net times its group's factor
  foreach corner $corners {
    set source [file join $route_dir estimate_$corner.spef]
    if {![file exists $source]} {
      set source $estimate
    }
    set in [open $source r]
    set lines [split [string trimright [read $in] \n] \n]
    close $in

    set factor 1.0
    set section ""
    set counts {}
    set out [open [file join $route_dir $corner.spef] w]
    foreach line $lines {
      set fields [regexp -all -inline {\S+} $line]
      set head [lindex $fields 0]
      if {$head eq "*D_NET"} {
        set factor 1.0
        if {[regexp {^gcts_net_([a-z]+)_[0-9]+$} [lindex $fields 1] -> group]} {
          if {![dict exists $factors $group]} {
            error "route_groups: no factor for the $group group of [lindex $fields 1]"
          }
          set factor [dict get $factors $group]
          dict incr counts $group
        }
        set line [join [lreplace $fields 2 2 [expr {[lindex $fields 2] * $factor}]]]
      } elseif {$head in {*CONN *CAP *RES *END}} {
        set section $head
      } elseif {$section in {*CAP *RES} && [llength $fields] >= 3 && $factor != 1.0} {
        set line [join [lreplace $fields end end [expr {[lindex $fields end] * $factor}]]]
      }
      puts $out $line
    }
    close $out

    foreach group [dict keys $factors] {
      if {![dict exists $counts $group]} {
        error "route_groups: $source holds no trunk net of the $group group"
      }
      puts "route_groups: $corner.spef, [dict get $counts $group] $group nets times [dict get $factors $group]"
    }
  }
}} $::gresik_route_dir $::gresik_route_corners
