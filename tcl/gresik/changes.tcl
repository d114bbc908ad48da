namespace eval gresik {
  variable rule_name gresik_trunk
  variable rule_factors {1 2}
  variable odb_orient {N R0 S R180 FN MY FS MX}
}

# The plan as the engine reads it, with the records that the Tcl layer
# takes from the file itself.
proc gresik::load_plan {path} {
  return [dict merge [gresik::read_plan $path] [plan_records $path]]
}

# the plan's version, each cell's flavor (from its master's suffix when the
# cell line gives none), the trunk's leakage by corner in nW, and the
# in-place swaps of kept cells
proc gresik::plan_records {path} {
  set version ""
  set flavors {}
  set leakage {}
  set swaps {}
  foreach line [read_lines $path] {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      gresik-plan {
        set version [lindex $fields 1]
      }
      cell {
        set master [lindex $fields 2]
        dict set flavors [lindex $fields 1] [expr {[llength $fields] > 8 ? [lindex $fields 8] : [cell_flavor $master]}]
      }
      leakage {
        if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
          fail 7 "$path: '$line' is not a leakage line of a corner and nW"
        }
        dict set leakage [lindex $fields 1] [lindex $fields 2]
      }
      swap {
        if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 4]]} {
          fail 7 "$path: '$line' is not a swap line of a cell, its two masters and a segment"
        }
        lappend swaps [lrange $fields 1 end]
      }
    }
  }
  return [dict create version $version flavor $flavors leakage $leakage swap $swaps]
}

# threshold flavor of an asap7 master from its suffix, empty for none
proc gresik::cell_flavor {master} {
  foreach {suffix flavor} {_SL SLVT _L LVT _R RVT _SRAM SRAM} {
    if {[string match *$suffix $master]} {
      return $flavor
    }
  }
  return ""
}

# trunk nets of a plan, each with the existing net its group start drives
proc gresik::plan_nets {plan starts} {
  set block [block]
  set drivers {}
  foreach conn [dict get $plan conn] {
    lassign $conn net inst pin
    if {![dict exists $drivers $net]} {
      dict set drivers $net [list $inst $pin]
    }
  }
  set nets {}
  foreach entry [dict get $plan net] {
    set name [lindex $entry 0]
    if {![dict exists $drivers $name]} {
      fail 7 "plan net $name has no driver"
    }
    set existing ""
    dict for {group start} $starts {
      lassign $start inst pin
      if {[dict get $drivers $name] eq [list $inst $pin]} {
        set existing [[lindex $start 2] getName]
      }
    }
    dict set nets $name $existing
  }
  return $nets
}

# every routing layer needs an entry, or the parasitics estimator crashes on
# a trunk net routed on a layer the rule lacks. width and spacing are scaled
# on the trunk layers only.
proc gresik::write_rule {out clock_layers} {
  variable rule_name
  variable rule_factors
  lassign $rule_factors width_factor spacing_factor
  set inside 0
  puts $out "if {\[\$block findNonDefaultRule $rule_name\] eq \"NULL\"} {"
  puts $out "  set rule \[odb::dbTechNonDefaultRule_create \$block $rule_name\]"
  foreach layer [routing_layers] {
    if {[$layer getName] eq [lindex $clock_layers 0]} {
      set inside 1
    }
    set width [$layer getWidth]
    set spacing [$layer getSpacing]
    if {$inside} {
      set width [expr {round($width_factor * $width)}]
      set spacing [expr {round($spacing_factor * $spacing)}]
    }
    puts $out "  set layer_rule \[odb::dbTechLayerRule_create \$rule \[\$tech findLayer [$layer getName]\]\]"
    puts $out "  \$layer_rule setWidth $width"
    puts $out "  \$layer_rule setSpacing $spacing"
    if {[$layer getName] eq [lindex $clock_layers 1]} {
      set inside 0
    }
  }
  puts $out "}"
}

# The kit's deck flags any width outside a layer's width table (M6.W.3 and
# M7.W.3 at 0.064 um), so the rule's width must be in the table of every
# layer that it scales.
proc gresik::check_rule_width {width_factor clock_layers} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set inside 0
  foreach layer [routing_layers] {
    if {[$layer getName] eq [lindex $clock_layers 0]} {
      set inside 1
    }
    set allowed [layer_widths $layer]
    set width [expr {round($width_factor * [$layer getWidth])}]
    if {$inside && [llength $allowed] && $width ni $allowed} {
      set table [join [lmap value $allowed {expr {double($value) / $units}}]]
      fail 8 [format "-trunk_rule width factor %s draws %g um on %s, outside the layer's width table (%s um)" \
                $width_factor [expr {double($width) / $units}] [$layer getName] $table]
    }
    if {[$layer getName] eq [lindex $clock_layers 1]} {
      set inside 0
    }
  }
}

# preferred-direction widths of a layer's LEF58 width table, in database
# units, none for a layer without one
proc gresik::layer_widths {layer} {
  set widths {}
  foreach rule [$layer getTechLayerWidthTableRules] {
    if {[$rule isWrongDirection]} {
      continue
    }
    set table [$rule getWidthTable]
    for {set i 0} {$i < [$table size]} {incr i} {
      lappend widths [$table get $i]
    }
  }
  return $widths
}

# The nets from the clock ports to the group starts get the trunk rule as
# well. Routed at default width beside other wires, the two port nets
# carried twice the capacitance per um of the trunk.
proc gresik::write_root_rule {path root_nets clock_layers} {
  set out [open $path w]
  puts $out "set block \[ord::get_db_block\]"
  puts $out "set tech \[ord::get_db_tech\]"
  write_rule $out $clock_layers
  foreach name $root_nets {
    puts $out [rule_line $name]
  }
  close $out
}

# one command a line under section labels, so that the session can journal it by section
proc gresik::write_changes {path plan starts clock_layers {root_nets {}}} {
  set block [block]
  set nets [plan_nets $plan $starts]

  set out [open $path w]
  write_preamble $out "change list" [dict get $plan version]

  puts $out "\n# rule"
  write_rule $out $clock_layers

  puts $out "\n# cells"
  foreach cell [dict get $plan cell] {
    puts $out [join [cell_lines $cell] \n]
  }

  puts $out "\n# nets"
  dict for {name existing} $nets {
    if {$existing eq ""} {
      puts $out "\[odb::dbNet_create \$block $name\] setSigType CLOCK"
    }
  }

  # a pin already on its planned net is left alone
  set moves {}
  foreach conn [dict get $plan conn] {
    lassign $conn net inst pin
    set target [trunk_net $nets $net]
    if {$inst eq "PIN"} {
      set bterm [$block findBTerm $pin]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getName] eq $target} {
        continue
      }
      lappend moves [list bterm $pin $target]
      continue
    }
    set iterm [$block findITerm $inst/$pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $target} {
      continue
    }
    lappend moves [list iterm $inst/$pin $target [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL"}]]
  }

  puts $out "\n# clock pins"
  foreach move $moves {
    lassign $move kind name target connected
    if {$kind eq "iterm" && $connected} {
      puts $out "\[\$block findITerm $name\] disconnect"
    }
  }

  puts $out "\n# connections"
  foreach move $moves {
    lassign $move kind name target
    puts $out [connect_line $kind $name $target]
  }
  foreach line [supply_lines [dict get $plan cell] $starts] {
    puts $out $line
  }

  puts $out "\n# rule and dont-touch"
  dict for {name existing} $nets {
    puts $out [rule_line [trunk_net $nets $name]]
  }
  foreach name $root_nets {
    puts $out [rule_line $name]
  }
  dict for {name existing} $nets {
    puts $out [dont_touch_line Net [trunk_net $nets $name] 1]
  }
  foreach cell [dict get $plan cell] {
    puts $out [dont_touch_line Inst [lindex $cell 0] 1]
  }
  close $out
}

# lines of the change list and the delta
proc gresik::write_preamble {out kind version} {
  puts $out "# gresik-cts $kind, plan version $version"
  puts $out "set block \[ord::get_db_block\]"
  puts $out "set db \[ord::get_db\]"
  puts $out "set tech \[ord::get_db_tech\]"
}

proc gresik::cell_lines {cell} {
  variable odb_orient
  lassign $cell name master x y orient
  return [list "set inst \[odb::dbInst_create \$block \[\$db findMaster $master\] $name\]" \
            "\$inst setOrient [dict get $odb_orient $orient]" "\$inst setLocation $x $y" "\$inst setPlacementStatus PLACED"]
}

# kind is bterm or iterm
proc gresik::connect_line {kind name net} {
  set find [expr {$kind eq "bterm" ? "findBTerm" : "findITerm"}]
  return "\[\$block $find $name\] connect \[\$block findNet $net\]"
}

proc gresik::rule_line {net} {
  variable rule_name
  return "\[\$block findNet $net\] setNonDefaultRule \[\$block findNonDefaultRule $rule_name\]"
}

# kind is Net or Inst
proc gresik::dont_touch_line {kind name value} {
  return "\[\$block find$kind $name\] setDoNotTouch $value"
}

# supply pins of new cells, on the nets of the group starts' own, because
# global_connect leaves dont-touch cells alone
proc gresik::supply_lines {cells starts} {
  set block [block]
  set supplies {}
  dict for {group start} $starts {
    set inst [$block findInst [lindex $start 0]]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] ne "NULL" && ![dict exists $supplies $type]} {
        dict set supplies $type [[$iterm getNet] getName]
      }
    }
  }
  set lines {}
  foreach cell $cells {
    lassign $cell name master
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      set type [$mterm getSigType]
      if {[dict exists $supplies $type]} {
        lappend lines [connect_line iterm $name/[$mterm getName] [dict get $supplies $type]] \
          "\[\$block findITerm $name/[$mterm getName]\] setSpecial"
      }
    }
  }
  return $lines
}

proc gresik::trunk_net {nets name} {
  set existing [dict get $nets $name]
  return [expr {$existing eq "" ? $name : $existing}]
}

proc gresik::read_changes {path} {
  return [read_sections $path {rule cells nets {clock pins} connections {rule and dont-touch}}]
}

# sections of a written change list or delta, each a list of complete commands
proc gresik::read_sections {path labels} {
  set in [open $path r]
  set sections [dict create preamble {}]
  set section preamble
  set command ""
  while {[gets $in line] >= 0} {
    if {$command eq "" && [string match "# *" $line] && [string range $line 2 end] in $labels} {
      set section [string range $line 2 end]
      dict set sections $section {}
      continue
    }
    if {$command eq "" && ([string trim $line] eq "" || [string match "#*" $line])} {
      continue
    }
    append command $line \n
    if {[info complete $command]} {
      dict lappend sections $section [string trimright $command]
      set command ""
    }
  }
  close $in
  foreach label $labels {
    if {![dict exists $sections $label]} {
      fail 7 "$path has no '$label' section"
    }
  }
  return $sections
}

proc gresik::iterm_order {net} {
  return [lmap iterm [$net getITerms] {iterm_name $iterm}]
}

# undo puts a reconnected pin at the head of its net, so the old order is
# rebuilt to keep a DEF written afterwards identical to the input
proc gresik::restore_order {orders} {
  set block [block]
  dict for {name order} $orders {
    set net [$block findNet $name]
    if {$net eq "NULL" || [iterm_order $net] eq $order} {
      continue
    }
    set iterms [lmap item $order {$block findITerm $item}]
    foreach iterm $iterms {
      $iterm disconnect
    }
    foreach iterm [lreverse $iterms] {
      $iterm connect $net
    }
  }
}

# the rule and dont-touch flags are set after the ECO journal is closed,
# because the journal can't undo a rule assignment (ODB-0445) and its undo
# stops at a dont-touch net
proc gresik::apply_changes {path fail_after} {
  variable rule_name
  set block [block]
  set sections [read_changes $path]

  check_new_objects $sections

  # old nets of every pin that moves, and dont-touch in the way
  set orders {}
  set cleared {}
  foreach command [concat [dict get $sections {clock pins}] [dict get $sections connections]] {
    if {[regexp {findITerm (\S+)\]} $command -> name]} {
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        dict set cleared inst [$inst getName] 1
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set orders [$net getName] [iterm_order $net]
        if {[$net isDoNotTouch]} {
          dict set cleared net [$net getName] 1
        }
      }
    }
  }
  set restore_flags {
    foreach kind {inst net} {
      if {[dict exists $cleared $kind]} {
        foreach name [dict keys [dict get $cleared $kind]] {
          set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
          if {$object ne "NULL"} {
            $object setDoNotTouch 1
          }
        }
      }
    }
  }
  foreach kind {inst net} {
    if {[dict exists $cleared $kind]} {
      foreach name [dict keys [dict get $cleared $kind]] {
        set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
        $object setDoNotTouch 0
      }
    }
  }

  replay_preamble $sections

  odb::dbDatabase_beginEco $block
  set status [catch {replay_edits $sections {cells nets {clock pins} connections} $fail_after} edits options]
  if {$status} {
    odb::dbDatabase_undoEco $block
    restore_order $orders
    eval $restore_flags
    namespace delete ::gresik::replay
    return -options $options $edits
  }
  odb::dbDatabase_endEco $block

  set flagged {}
  set status [catch {
    foreach command [dict get $sections rule] {
      namespace eval ::gresik::replay $command
    }
    foreach command [dict get $sections {rule and dont-touch}] {
      namespace eval ::gresik::replay $command
      lappend flagged $command
    }
  } message options]
  if {$status} {
    foreach command $flagged {
      if {[regexp {^\[\$block (findNet|findInst) (\S+)\] (setNonDefaultRule|setDoNotTouch)} $command -> find name what]} {
        set object [$block $find $name]
        if {$object eq "NULL"} {
          continue
        }
        if {$what eq "setDoNotTouch"} {
          $object setDoNotTouch 0
        } else {
          $object setNonDefaultRule NULL
        }
      }
    }
    odb::dbDatabase_undoEco $block
    restore_order $orders
    eval $restore_flags
    namespace delete ::gresik::replay
    return -options $options "$message (rule $rule_name is left in the block)"
  }
  eval $restore_flags
  namespace delete ::gresik::replay
  if {![odb::dbDatabase_ecoStackEmpty $block]} {
    odb::dbDatabase_commitEco $block
  }
  return $edits
}

# new names free and masters known, before any edit
proc gresik::check_new_objects {sections} {
  set block [block]
  set db [ord::get_db]
  foreach command [dict get $sections cells] {
    if {[regexp {dbInst_create \$block \[\$db findMaster (\S+)\] (\S+)\]} $command -> master name]} {
      if {[$db findMaster $master] eq "NULL"} {
        fail 8 "master $master of $name not found"
      }
      if {[$block findInst $name] ne "NULL"} {
        fail 8 "instance $name already exists"
      }
    }
  }
  foreach command [dict get $sections nets] {
    if {[regexp {dbNet_create \$block (\S+)\]} $command -> name] && [$block findNet $name] ne "NULL"} {
      fail 8 "net $name already exists"
    }
  }
}

proc gresik::replay_preamble {sections} {
  namespace eval ::gresik::replay {}
  foreach command [dict get $sections preamble] {
    namespace eval ::gresik::replay $command
  }
}

# the edits of the given sections, inside the caller's journal
proc gresik::replay_edits {sections labels fail_after} {
  set edits 0
  foreach label $labels {
    foreach command [dict get $sections $label] {
      namespace eval ::gresik::replay $command
      incr edits
      if {$fail_after ne "" && $edits >= $fail_after} {
        error "GCTS-8: stopped by -fail_after after $edits edits" {} {GRESIK hook}
      }
    }
  }
  return $edits
}
