source tcl/gresik/environment.tcl

# The wire of each trunk net, as breakdown.tcl measured it, is shared out by
# routed length: the plan's trim length first, then the rest over partitions
# and in channels. The extraction gives no position, so a um over a
# partition counts as much as one in a channel.
read_db $::env(BREAKDOWN_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set partitions [gresik_environment::partition_boxes $block]

set trims {}
if {$::env(BREAKDOWN_PLAN) ne ""} {
  set file [open $::env(BREAKDOWN_PLAN)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "trim"} {
      dict set trims [lindex $line 2] [expr {[lindex $line 5] / double($units)}]
    }
  }
  close $file
}

set parts [dict create "wire over partitions" 0.0 "wire in channels" 0.0 "trims" 0.0]
set file [open $::env(BREAKDOWN_NETS)]
set lines [lrange [split [string trimright [read $file] \n] \n] 1 end]
close $file
if {![llength $lines]} { error "breakdown_wire: no net in $::env(BREAKDOWN_NETS)" }
set names {}
foreach line $lines {
  lassign [split $line \t] name wire
  lappend names $name
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "breakdown_wire: trunk net $name is not in $::env(BREAKDOWN_DB)" }
  set length 0.0
  set over 0.0
  dict for {layer values} [gresik_environment::measure [lindex [gresik_environment::wire_runs $net] 0] $partitions {} 0 $units] {
    set length [expr {$length + [dict get $values length]}]
    set over [expr {$over + [dict get $values over]}]
  }
  if {$length <= 0} {
    if {$wire > 0.01} { error "breakdown_wire: trunk net $name has $wire fF of wire and no routed wire" }
    dict set parts "wire in channels" [expr {[dict get $parts "wire in channels"] + $wire}]
    continue
  }
  set trim 0.0
  if {[dict exists $trims $name]} {
    set trim [expr {min(1.0, [dict get $trims $name] / $length) * $wire}]
  }
  set rest [expr {$wire - $trim}]
  dict set parts "trims" [expr {[dict get $parts "trims"] + $trim}]
  dict set parts "wire over partitions" [expr {[dict get $parts "wire over partitions"] + $rest * $over / $length}]
  dict set parts "wire in channels" [expr {[dict get $parts "wire in channels"] + $rest * ($length - $over) / $length}]
}
# the nets' wire must be breakdown.tcl's, or a net was left out
set file [open $::env(BREAKDOWN_DRIVERS)]
set driven 0.0
foreach line [split [read $file] \n] {
  lassign [split $line \t] part value
  if {[string match "* wire" $part]} { set driven [expr {$driven + $value}] }
}
close $file
set split [tcl::mathop::+ {*}[dict values $parts]]
if {abs($split - $driven) > 0.05} {
  error "breakdown_wire: the nets hold [format %.2f $split] fF of wire, the breakdown [format %.2f $driven] fF"
}

foreach name [dict keys $trims] {
  if {$name ni $names} { error "breakdown_wire: trim net $name of the plan is not a trunk net" }
}

set out [open $::env(BREAKDOWN_WIRE_OUT) w]
dict for {part value} $parts {
  puts $out "$part\t[format %.2f $value]"
}
close $out
puts "breakdown_wire: [llength $lines] trunk nets, [dict size $trims] trims"
