namespace eval gresik_original {}

namespace eval gresik_job {
  variable job $::gresik_job
  variable corner [dict get $job corner]
  variable liberty_files {}
  variable via_rc {}
}

# one corner a process
# with both corners loaded, a generated clock's source latency at the fast
# corner comes from the slow one, so every corner command of the setup script
# is cut down to the corner of this job
proc gresik_job::corner_option {arguments} {
  set index [lsearch -exact $arguments -corner]
  if {$index < 0} {
    return [list {} $arguments]
  }
  return [list [lindex $arguments $index+1] [lreplace $arguments $index $index+1]]
}

rename define_corners gresik_original::define_corners
proc define_corners {args} {
  if {[lsearch -exact $args $gresik_job::corner] < 0} {
    error "GCTS-8: corner $gresik_job::corner is not defined by the setup script"
  }
  gresik_original::define_corners $gresik_job::corner
}

rename read_liberty gresik_original::read_liberty
proc read_liberty {args} {
  lassign [gresik_job::corner_option $args] corner rest
  if {$corner ne "" && $corner ne $gresik_job::corner} {
    return
  }
  lappend gresik_job::liberty_files [file normalize [lindex $rest end]]
  gresik_original::read_liberty {*}$rest
}

rename set_layer_rc gresik_original::set_layer_rc
proc set_layer_rc {args} {
  lassign [gresik_job::corner_option $args] corner rest
  if {$corner ne "" && $corner ne $gresik_job::corner} {
    return
  }
  set via [lsearch -exact $rest -via]
  set resistance [lsearch -exact $rest -resistance]
  if {$via >= 0 && $resistance >= 0} {
    dict set gresik_job::via_rc [lindex $rest $via+1] [lindex $rest $resistance+1]
  }
  gresik_original::set_layer_rc {*}$rest
}

source [file join [file dirname [info script]] environment.tcl]

# figures of the post-route estimate, one record a line
proc gresik_job::read_figures {path} {
  set figures [dict create layer_rc {} reach_um {} cap {} res {}]
  set in [open $path r]
  set lines [split [read $in] \n]
  close $in
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      layer_rc { dict lappend figures layer_rc [lindex $fields 1] [lrange $fields 2 3] }
      reach_um { dict set figures reach_um [lindex $fields 1] }
      cap - res {
        if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
          error "GCTS-8: $path: line '$line' can't be read"
        }
        dict set figures [lindex $fields 0] [lindex $fields 1] [lindex $fields 2]
      }
      default { error "GCTS-8: $path: line '$line' can't be read" }
    }
  }
  foreach term {clock lower over beside neighbour net} {
    foreach kind {cap res} {
      if {![dict exists $figures $kind $term]} {
        error "GCTS-8: $path gives no $kind figure for $term"
      }
    }
  }
  if {![string is double -strict [dict get $figures reach_um]]} {
    error "GCTS-8: $path gives no strap reach"
  }
  return $figures
}

# The environment terms of a trunk net along its global route: um on the
# clock layers, um below them, um over partitions, um beside a strap, um of
# other nets' routes beside it on the clock layers, and one for the net.
proc gresik_job::clock_layer_names {} {
  variable job
  lassign [split [dict get $job clock_layers] -] low high
  set tech [ord::get_db_tech]
  set names {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $low] getRoutingLevel]
        && [$layer getRoutingLevel] <= [[$tech findLayer $high] getRoutingLevel]} {
      lappend names [$layer getName]
    }
  }
  return $names
}

proc gresik_job::terms {net partitions straps index reach units} {
  set runs [gresik_environment::guide_runs $net]
  set measured [gresik_environment::measure $runs $partitions $straps [expr {round($reach * $units)}] $units]
  set values [dict create clock 0.0 lower 0.0 over 0.0 beside 0.0 \
                neighbour [gresik_environment::neighbours $runs $index $units] net 1.0]
  dict for {layer figures} $measured {
    set kind [expr {$layer in [clock_layer_names] ? "clock" : "lower"}]
    dict set values $kind [expr {[dict get $values $kind] + [dict get $figures length]}]
    dict set values over [expr {[dict get $values over] + [dict get $figures over]}]
    dict set values beside [expr {[dict get $values beside] + [dict get $figures beside]}]
  }
  return $values
}

# Global-route parasitics, and with figures the wire capacitance and
# resistance of every trunk net set to what they give for its environment.
# The estimator's network of the net is kept and scaled, and the whole set
# read back, because the estimator takes no per-net figure.
proc gresik_job::estimate {} {
  variable figures
  variable job
  if {$figures eq ""} {
    estimate_parasitics -global_routing
    return
  }
  set spef [dict get $job output].spef
  estimate_parasitics -global_routing -spef_file $spef

  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set partitions [gresik_environment::partition_boxes $block]
  set straps [gresik_environment::strap_boxes $block]
  set trunk [gresik_environment::trunk_nets $block]
  set skip {}
  foreach net $trunk {
    dict set skip [$net getName] 1
  }
  set index [gresik_environment::neighbour_index $block [clock_layer_names] $skip]
  set targets {}
  foreach net $trunk {
    set values [terms $net $partitions $straps $index [dict get $figures reach_um] $units]
    foreach kind {cap res} {
      set total 0.0
      dict for {term value} $values {
        set total [expr {$total + $value * [dict get $figures $kind $term]}]
      }
      dict set targets [$net getName] $kind [expr {max($total, 0.0)}]
    }
  }
  if {![dict size $targets]} {
    error "GCTS-8: no trunk net to estimate"
  }

  # A net whose pins share one gcell gets no global route, and the estimator
  # writes no parasitics for it, so it is timed on its pins alone.
  foreach net $trunk {
    if {![llength [$net getGuides]]} {
      dict unset targets [$net getName]
    }
  }
  if {![dict size $targets]} {
    error "GCTS-8: no trunk net has a global route to estimate"
  }
  scale_spef $spef $spef.scaled $targets
  read_spef $spef.scaled
}

# caps in fF and resistance in ohm as the estimator writes them
proc gresik_job::scale_spef {path scaled targets} {
  set in [open $path r]
  set lines [split [read $in] \n]
  close $in
  set names {}
  set cap_unit ""
  set res_unit ""
  set section ""
  set factor ""
  set result {}
  set block {}
  set found 0
  set written {}
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    set head [lindex $fields 0]
    if {$head eq "*C_UNIT"} {
      set cap_unit [expr {[lindex $fields 1] * [dict get {FF 1.0 PF 1e3} [string toupper [lindex $fields 2]]]}]
    } elseif {$head eq "*R_UNIT"} {
      set res_unit [expr {[lindex $fields 1] * [dict get {OHM 1.0 KOHM 1e3} [string toupper [lindex $fields 2]]]}]
    } elseif {$head eq "*NAME_MAP"} {
      set section map
    } elseif {$section eq "map" && [llength $fields] == 2 && [string match {\**} $head]} {
      dict set names $head [string map {\\ {}} [lindex $fields 1]]
    } elseif {$head eq "*D_NET"} {
      set name [lindex $fields 1]
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      set name [string map {\\ {}} $name]
      set section net
      set block [list $line]
      set net $name
      continue
    }
    if {$section ni {net cap res conn}} {
      lappend result $line
      continue
    }
    lappend block $line
    if {$head in {*CAP *RES *CONN}} {
      set section [string tolower [string range $head 1 end]]
    } elseif {$head eq "*END"} {
      lappend result {*}[scale_net $block $net $targets $cap_unit $res_unit]
      if {[dict exists $targets $net]} {
        incr found
        dict set written $net 1
      }
      set section ""
    }
  }
  if {$found != [dict size $targets]} {
    set missing [lmap name [dict keys $targets] {expr {[dict exists $written $name] ? [continue] : $name}}]
    error "GCTS-8: the estimator wrote [expr {$found}] of [dict size $targets] trunk nets to $path, not [join $missing {, }]"
  }
  set out [open $scaled w]
  puts -nonewline $out [join $result \n]
  close $out
}

# The estimator's file leaves out the capacitance of some nodes next to pins
# and vias, while its net total holds it, so every net is scaled to its total
# or to its target.
proc gresik_job::scale_net {lines net targets cap_unit res_unit} {
  set capacitance 0.0
  set resistance 0.0
  set section ""
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] in {*CAP *RES *CONN}} {
      set section [lindex $fields 0]
    } elseif {$section eq "*CAP" && [llength $fields] >= 3} {
      set capacitance [expr {$capacitance + [lindex $fields end] * $cap_unit}]
    } elseif {$section eq "*RES" && [llength $fields] == 4} {
      set resistance [expr {$resistance + [lindex $fields end] * $res_unit}]
    }
  }
  set total [expr {[lindex [regexp -all -inline {\S+} [lindex $lines 0]] 2] * $cap_unit}]
  set target_cap $total
  set target_res $resistance
  if {[dict exists $targets $net]} {
    set target_cap [dict get $targets $net cap]
    set target_res [dict get $targets $net res]
  }
  set cap_factor [expr {$capacitance > 0 ? $target_cap / $capacitance : 1.0}]
  set res_factor [expr {$resistance > 0 ? $target_res / $resistance : 1.0}]
  set result {}
  set section ""
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    set head [lindex $fields 0]
    if {$head in {*CAP *RES *CONN}} {
      set section $head
    } elseif {$head eq "*D_NET"} {
      set line [join [lreplace $fields 2 2 [format %.6g [expr {$capacitance * $cap_factor / $cap_unit}]]]]
    } elseif {$section eq "*CAP" && [llength $fields] >= 3} {
      set line [join [lreplace $fields end end [format %.6g [expr {[lindex $fields end] * $cap_factor}]]]]
    } elseif {$section eq "*RES" && [llength $fields] == 4} {
      set line [join [lreplace $fields end end [format %.6g [expr {[lindex $fields end] * $res_factor}]]]]
    }
    lappend result $line
  }
  return $result
}

proc gresik_job::ps {value} {
  return [format %.3f [expr {$value * [sta::unit_scale time] / 1e-12}]]
}

proc gresik_job::pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "GCTS-8: pin $name not found in the timing job"
  }
  return $pin
}

proc gresik_job::arrival {name side} {
  set pin [pin $name]
  set which [expr {$side eq "late" ? "max" : "min"}]
  set arrival [get_property $pin arrival_${which}_rise]
  set slew [get_property $pin slew_${which}_rise]
  if {$arrival eq "" || $slew eq "" || abs($arrival) > 1e20} {
    error "GCTS-8: no clock arrival at $name"
  }
  return "[ps $arrival] [ps $slew]"
}

namespace eval gresik_job {
  set out [open [dict get $job output].tmp w]
  set figures {}
  if {[dict exists $job estimate] && [dict get $job estimate] ne ""} {
    set figures [read_figures [dict get $job estimate]]
  }

  uplevel #0 [list source [dict get $job setup]]
  foreach {layer values} [dict get $job layer_rc] {
    gresik_original::set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
  }
  if {$figures ne ""} {
    foreach {layer values} [dict get $figures layer_rc] {
      gresik_original::set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
    }
  }
  read_def [dict get $job def]
  foreach script [dict get $job changes] {
    uplevel #0 [list source $script]
  }

  # parasitics
  if {[dict exists $job spef] && [dict get $job spef] ne ""} {
    read_spef [dict get $job spef]
  } else {
    set_routing_layers -signal [dict get $job signal_layers] -clock [dict get $job clock_layers]
    global_route -allow_congestion
    estimate
  }

  read_sdc [dict get $job sdc]
  set derate [dict get $job derate]
  set_timing_derate -early [expr {1.0 - $derate}]
  set_timing_derate -late [expr {1.0 + $derate}]

  foreach file $liberty_files {
    puts $out "liberty $corner $file"
  }
  set scene [sta::find_scene $corner]
  set tech [ord::get_db_tech]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    # the estimator keeps ohm and farad per metre
    set resistance [expr {[est::layer_resistance $layer $scene] * 1e-9}]
    set capacitance [expr {[est::layer_capacitance $layer $scene] * 1e9}]
    puts $out "layer_rc $corner [$layer getName] $resistance $capacitance"
  }
  dict for {via value} $via_rc {
    set lower [[$tech findLayer $via] getLowerLayer]
    puts $out "via_r $corner [$lower getName] [expr {$value * [sta::unit_scale resistance] / 1000.0}]"
  }

  dict for {group start} [dict get $job starts] {
    set names [lmap clock [get_property [pin $start] clocks] {get_name $clock}]
    puts $out "clocks_at $group [join $names]"
  }
  foreach name [dict get $job selects] {
    puts $out "select $name [sta::pin_sim_logic_value [pin $name]]"
  }

  # cross-partition slack, ideal clocks at the pins
  if {[dict get $job paths]} {
    unset_propagated_clock [all_clocks]
    set partitions [dict get $job partitions]
    set worst {max {} min {}}
    dict for {from clock_pin} $partitions {
      foreach delay {max min} {
        set ends [find_timing_paths -from [pin $clock_pin] -path_delay $delay \
                    -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
          set endpoint [get_full_name [get_property $end endpoint]]
          set to [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
          if {$to eq $from || ![dict exists $partitions $to]} {
            continue
          }
          set slack [get_property $end slack]
          set key [list $from $to]
          if {![dict exists $worst $delay $key] || $slack < [dict get $worst $delay $key]} {
            dict set worst $delay $key $slack
          }
        }
      }
    }
    # a pair timed on one side only gets an unbinding slack on the other
    set pairs [lsort -unique [concat [dict keys [dict get $worst max]] [dict keys [dict get $worst min]]]]
    foreach key $pairs {
      set setup [expr {[dict exists $worst max $key] ? [ps [dict get $worst max $key]] : 1e5}]
      set hold [expr {[dict exists $worst min $key] ? [ps [dict get $worst min $key]] : 1e5}]
      puts $out "path [join $key { }] $setup $hold"
    }
  }

  # before the trunk a group start drives every partition over one long net,
  # at a slew far from what the trunk gives it, so the collection times the
  # root with the partition pins taken off
  if {[dict get $job detach]} {
    set block [ord::get_db_block]
    global_route -start_incremental
    dict for {instance clock_pin} [dict get $job partitions] {
      [$block findITerm $clock_pin] disconnect
    }
    global_route -end_incremental -allow_congestion
    estimate
  }

  # propagated arrivals
  set_propagated_clock [all_clocks]
  sta::find_timing 1

  # a generated clock has its period only once timing is up to date
  foreach clock [all_clocks] {
    set sources [get_full_name [get_property $clock sources]]
    puts $out "clock [get_name $clock] [ps [get_property $clock period]] [get_property $clock is_generated] $sources"
  }
  foreach side {late early} {
    dict for {group start} [dict get $job starts] {
      puts $out "root $group $side [arrival $start $side]"
    }
    if {![dict get $job detach]} {
      dict for {instance clock_pin} [dict get $job partitions] {
        puts $out "arrival $instance $side [arrival $clock_pin $side]"
      }
    }
  }

  puts $out end
  close $out
  file rename -force [dict get $job output].tmp [dict get $job output]
}
