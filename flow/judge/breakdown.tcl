set ::env(TOP_CORNERS) slow
source flow/top/corners.tcl
read_db $::env(BREAKDOWN_DB)
read_sdc $::env(BREAKDOWN_SDC)
read_spef -corner slow $::env(BREAKDOWN_SPEF)
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# cells of the synthesized top, the root segment among them
set originals {}
set file [open $::env(BREAKDOWN_NETLIST)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*\\?(\S+)\s+\\?(\S+)\s*\($} $line -> master name]} { dict set originals $name $master }
}
close $file
if {![dict size $originals]} { error "breakdown: no cell found in $::env(BREAKDOWN_NETLIST)" }

# roles of the tool's cells, from its plan
set roles {}
if {[info exists ::env(BREAKDOWN_PLAN)] && $::env(BREAKDOWN_PLAN) ne ""} {
  set file [open $::env(BREAKDOWN_PLAN)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "cell"} { dict set roles [lindex $line 1] [lindex $line 7] }
  }
  close $file
  if {![dict size $roles]} { error "breakdown: no cell in $::env(BREAKDOWN_PLAN)" }
}

proc part_of {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} { return "partition pins" }
  if {[dict exists $::originals $name]} { return "root cells" }
  if {[dict exists $::roles $name]} {
    switch -- [dict get $::roles $name] {
      pad { return "pads" }
      reserve { return "reserve" }
      buffer { return "tree buffers" }
      default { error "breakdown: role [dict get $::roles $name] of $name" }
    }
  }
  if {[string match clkload* $name]} { return "dummy loads" }
  if {[string match clkbuf* $name] || [string match delaybuf* $name]} { return "tree buffers" }
  return "repeaters"
}

# trunk nets
source flow/judge/trunk_nets.tcl
set trunk [trunk_nets $block {clk ref_clk}]

# The pin part of a net is what the timer adds to the wire. It is shared
# among the input pins by their Liberty capacitance, so the parts add up to
# the judge's total exactly.
set parts {}
foreach part {"partition pins" "root cells" "port-net wire" "repeater-net wire" "other wire" "pads" "reserve" \
                "tree buffers" "dummy loads" "repeaters"} {
  dict set parts $part 0.0
}
set out [open $::env(BREAKDOWN_NETS) w]
puts $out [join {net wire pins fanout parts} \t]
set total 0.0
foreach name [dict keys $trunk] {
  set net [get_nets $name]
  set capacitance [expr {[$net capacitance $scene max] * 1e15}]
  set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
  set total [expr {$total + $capacitance}]
  set dbnet [$block findNet $name]
  # wire by what drives the net
  set wire_part "other wire"
  if {[llength [$dbnet getBTerms]]} {
    set wire_part "port-net wire"
  } else {
    foreach iterm [$dbnet getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [part_of [$iterm getInst]] eq "repeaters"} { set wire_part "repeater-net wire" }
    }
  }
  dict set parts $wire_part [expr {[dict get $parts $wire_part] + $wire}]

  set loads {}
  set weight 0.0
  foreach iterm [$dbnet getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set port [$pin liberty_port]
    if {$port eq "NULL"} { error "breakdown: [get_full_name $pin] has no Liberty port" }
    set pin_cap [get_property $port capacitance]
    lappend loads [part_of [$iterm getInst]] $pin_cap
    set weight [expr {$weight + $pin_cap}]
  }
  set pins [expr {$capacitance - $wire}]
  if {[llength $loads] && $weight <= 0} { error "breakdown: the loads of $name have no capacitance" }
  set shares {}
  foreach {part pin_cap} $loads {
    set share [expr {$pins * $pin_cap / $weight}]
    dict set parts $part [expr {[dict get $parts $part] + $share}]
    dict incr shares $part 1
  }
  puts $out [join [list $name [format %.3f $wire] [format %.3f $pins] [expr {[llength $loads] / 2}] \
                     [join [lmap {part count} $shares {string cat $count " " $part}] ", "]] \t]
}
close $out

set out [open $::env(BREAKDOWN_OUT) w]
puts $out "part\tfF"
dict for {part value} $parts {
  puts $out "$part\t[format %.2f $value]"
}
puts $out "total\t[format %.2f $total]"
puts $out "# [dict size $trunk] trunk nets"
close $out
puts "breakdown: [dict size $trunk] trunk nets, [format %.2f $total] fF"
