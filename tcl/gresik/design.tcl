namespace eval gresik {
  variable cell_prefix gcts_
  variable net_prefix gcts_net_
}

proc gresik::fail {code message} {
  return -code error -errorcode [list GRESIK $code] "GCTS-$code: $message"
}

proc gresik::block {} {
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail 8 "no design is loaded"
  }
  return $block
}

# DEF names, rotated orientations refused
proc gresik::orient_name {orient what} {
  switch -- $orient {
    R0 { return N }
    R180 { return S }
    MY { return FN }
    MX { return FS }
  }
  fail 1 "$what is placed $orient, only N, FN, FS and S are supported"
}

proc gresik::is_partition {inst} {
  return [[$inst getMaster] isBlock]
}

proc gresik::is_tool_cell {inst} {
  variable cell_prefix
  return [string match ${cell_prefix}* [$inst getName]]
}

proc gresik::signal_mterms {master io} {
  set result {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq $io} {
      lappend result $mterm
    }
  }
  return $result
}

# one input and one output, combinational: a buffer, inverter or delay cell
proc gresik::is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  return [expr {[llength [signal_mterms $master INPUT]] == 1 && [llength [signal_mterms $master OUTPUT]] == 1}]
}

proc gresik::output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc gresik::net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc gresik::iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# clock ports through their port buffers to the group starts
# registers clocked from a net, behind repeaters too unless strict
proc gresik::register_loads {net strict} {
  set registers {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_partition $inst]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      lappend registers $inst
    } elseif {!$strict && [is_repeater $inst]} {
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend registers {*}[register_loads [$output getNet] 0]
      }
    }
  }
  return $registers
}

proc gresik::trace_root {clock_ports strict} {
  set block [block]
  set stages {}
  set ends {}
  set nets {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      fail 8 "clock port $port not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      fail 8 "clock port $port is not connected"
    }
    lappend stages [list port $port PIN]
    while 1 {
      lappend nets [$net getName]
      set loads [net_loads $net]
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {![is_repeater $inst] || [is_tool_cell $inst]} {
        break
      }
      lappend stages [list port_buffer [$inst getName] [[$inst getMaster] getName]]
      set net [[output_iterm $inst] getNet]
      if {$net eq "NULL"} {
        fail 8 "port buffer [$inst getName] drives nothing"
      }
    }
    lappend ends $net
  }

  # the mux is the cell that every clock port reaches
  set main_start ""
  set mux ""
  set selects {}
  if {[llength $ends] == 1} {
    set net [lindex $ends 0]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set main_start [list PIN [lindex $clock_ports 0] $net]
    } else {
      set main_start [list [[$driver getInst] getName] [[$driver getMTerm] getName] $net]
    }
  } else {
    set common {}
    set first 1
    foreach net $ends {
      set insts {}
      foreach iterm [net_loads $net] {
        lappend insts [[$iterm getInst] getName]
      }
      if {$first} {
        set common [lsort -unique $insts]
        set first 0
      } else {
        set common [lmap name $common {
          if {$name ni $insts} continue
          set name
        }]
      }
    }
    if {[llength $common] != 1} {
      fail 8 "clock ports [join $clock_ports {, }] do not meet at one root mux"
    }
    set mux [$block findInst [lindex $common 0]]
    set output [output_iterm $mux]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      fail 8 "root mux [$mux getName] drives nothing"
    }
    lappend stages [list mux [$mux getName] [[$mux getMaster] getName]]
    foreach iterm [$mux getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$iterm getNet] ni $ends} {
        lappend selects [iterm_name $iterm]
      }
    }
    set main_start [list [$mux getName] [[$output getMTerm] getName] [$output getNet]]
  }
  set starts [dict create main $main_start]

  # divider on the main start, and the cell after it that carries the half-rate clock
  set main_net [lindex $main_start 2]
  foreach inst [register_loads $main_net $strict] {
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [net_loads [$output getNet]] {
      set cell [$load getInst]
      if {![is_repeater $cell]} {
        continue
      }
      set cell_output [output_iterm $cell]
      if {$cell_output eq "NULL" || [$cell_output getNet] eq "NULL"} {
        continue
      }
      if {[dict size [reach [$cell_output getNet] half 0]]} {
        if {[dict exists $starts half]} {
          fail 8 "more than one half-rate clock start ([$cell getName] and [lindex [dict get $starts half] 0])"
        }
        lappend stages [list divider [$inst getName] [[$inst getMaster] getName]]
        lappend nets [[$output getNet] getName]
        lappend stages [list gencell [$cell getName] [[$cell getMaster] getName]]
        dict set starts half [list [$cell getName] [[$cell_output getMTerm] getName] [$cell_output getNet]]
      }
    }
  }

  return [dict create stages $stages starts $starts selects $selects mux $mux nets [lsort -unique $nets]]
}

# partition clock pins on a net, or when not strict also behind repeaters,
# as after a trunk is in
proc gresik::reach {net group strict} {
  set sinks {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_partition $inst]} {
      dict set sinks [$inst getName] [list $group [[$iterm getMTerm] getName]]
    } elseif {$strict && [is_tool_cell $inst] && [is_repeater $inst]} {
      fail 8 "[$inst getName] on [$net getName] is a trunk cell of an earlier run, start again from the database without it"
    } elseif {$strict && [is_repeater $inst]} {
      fail 5 "[[$inst getMaster] getName] [$inst getName] on [$net getName] after the $group group start was not made by the tool"
    } elseif {!$strict && [is_repeater $inst]} {
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set sinks [dict merge $sinks [reach [$output getNet] $group 0]]
      }
    }
  }
  return $sinks
}

proc gresik::group_sinks {root strict} {
  set partitions {}
  dict for {group start} [dict get $root starts] {
    dict for {name sink} [reach [lindex $start 2] $group $strict] {
      if {[dict exists $partitions $name]} {
        fail 8 "partition $name is reached from both group starts"
      }
      dict set partitions $name $sink
    }
  }
  return $partitions
}

proc gresik::check_orientations {} {
  foreach inst [[block] getInsts] {
    if {[is_partition $inst]} {
      orient_name [$inst getOrient] "partition [$inst getName]"
    }
  }
}

proc gresik::box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc gresik::routing_layers {} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers $layer
    }
  }
  return $layers
}

proc gresik::free_layers {master} {
  set used {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      lappend used [$layer getName]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          lappend used [$layer getName]
        }
      }
    }
  }
  set free {}
  foreach layer [routing_layers] {
    if {[$layer getName] ni $used} {
      lappend free [$layer getName]
    }
  }
  return $free
}

proc gresik::pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        return [[$box getTechLayer] getName]
      }
    }
  }
  fail 8 "pin [iterm_name $iterm] has no shape"
}

# geometry records of the problem file, as a list of lines
proc gresik::geometry_records {partitions root} {
  set block [block]
  set lines {}
  lappend lines "design [$block getName]"
  lappend lines "dbu [$block getDbUnitsPerMicron]"
  lappend lines "die [box_text [$block getDieArea]]"

  set sites {}
  foreach row [$block getRows] {
    set site [$row getSite]
    dict set sites [$site getName] "site [$site getName] [$site getWidth] [$site getHeight]"
  }
  lappend lines {*}[dict values $sites]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend lines "row [$row getName] [[$row getSite] getName] $x $y [orient_name [$row getOrient] "row [$row getName]"] [$row getSiteCount] [$row getSpacing]"
  }

  foreach layer [routing_layers] {
    set direction [expr {[$layer getDirection] eq "VERTICAL" ? "V" : "H"}]
    lappend lines "layer [$layer getName] [$layer getRoutingLevel] $direction [$layer getPitch] [$layer getWidth]"
  }

  foreach blockage [$block getBlockages] {
    lappend lines "blockage [box_text [$blockage getBBox]]"
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [dict exists $partitions [$inst getName]]} {
      continue
    }
    lappend lines "occupied [$inst getName] [box_text [$inst getBBox]]"
  }

  set masters {}
  dict for {name sink} $partitions {
    lassign $sink group pin
    set inst [$block findInst $name]
    set halo 0
    set halo_box [$inst getHalo]
    if {$halo_box ne "NULL"} {
      # odb keeps the halo either as distances or as the grown box
      lassign [box_text [$inst getBBox]] x0 y0 x1 y1
      lassign [box_text $halo_box] h0 h1 h2 h3
      if {$h0 <= $x0 && $h1 <= $y0 && $h2 >= $x1 && $h3 >= $y1} {
        set halo [expr {max($x0 - $h0, $y0 - $h1, $h2 - $x1, $h3 - $y1)}]
      } else {
        set halo [expr {max($h0, $h1, $h2, $h3)}]
      }
    }
    set orient [orient_name [$inst getOrient] "partition $name"]
    lappend lines "partition $name [[$inst getMaster] getName] [box_text [$inst getBBox]] $orient $halo $group"
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend lines "clock_pin $name $pin $x $y [pin_layer $iterm]"
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters {
    lappend lines "free_layers $name [join [free_layers $master]]"
  }

  dict for {group start} [dict get $root starts] {
    lassign $start inst pin
    lappend lines "root $group $inst $pin"
  }
  set order 0
  set group main
  foreach stage [dict get $root stages] {
    lassign $stage kind inst master
    if {$kind eq "divider"} {
      set group half
    }
    lappend lines "root_stage $group $order $inst $master $kind"
    incr order
  }
  return $lines
}

proc gresik::catalog_records {cells} {
  set db [ord::get_db]
  set lines {}
  foreach name $cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      fail 8 "catalog cell $name not found"
    }
    set inputs [signal_mterms $master INPUT]
    set outputs [signal_mterms $master OUTPUT]
    if {[llength $inputs] != 1 || [llength $outputs] != 1 || [$master isSequential]} {
      fail 8 "catalog cell $name is not a buffer, inverter or delay cell"
    }
    set lib_cell [get_lib_cells -quiet */$name]
    if {$lib_cell eq ""} {
      fail 6 "catalog cell $name has no Liberty view"
    }
    # hold and delay cells are buffers by function, told apart by the usual name prefixes
    if {[get_property [lindex $lib_cell 0] is_inverter]} {
      set kind inverter
    } elseif {[regexp {^(HB|DLY|DEL|CKDL)} $name]} {
      set kind delay
    } else {
      set kind buffer
    }
    lappend lines "cell $name $kind [$master getWidth] [$master getHeight] [[lindex $inputs 0] getName] [[lindex $outputs 0] getName]"
  }
  return $lines
}
