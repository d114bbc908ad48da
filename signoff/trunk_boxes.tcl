read_db $::env(TRUNK_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDefUnits])}]

# trunk nets, from the clock ports through top cells to the partition pins
set trunk {}
set pending {}
foreach port {clk ref_clk} {
  set term [$block findBTerm $port]
  if {$term eq "NULL"} { error "trunk_boxes: no port $port" }
  lappend pending [$term getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $trunk [$net getName]]} continue
  dict set trunk [$net getName] $net
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    foreach other [$inst getITerms] {
      if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} { lappend pending [$other getNet] }
    }
  }
}

# routed shapes
set out [open $::env(TRUNK_OUT) w]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set shapes 0
dict for {name net} $trunk {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "trunk_boxes: trunk net $name has no routing" }
  set walk [odb::dbWirePathItr]
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $piece]} {
      set shape [$piece cget -shape]
      puts $out [format "%s %.3f %.3f %.3f %.3f" $name \
        [expr {[$shape xMin] / $scale}] [expr {[$shape yMin] / $scale}] \
        [expr {[$shape xMax] / $scale}] [expr {[$shape yMax] / $scale}]]
      incr shapes
    }
  }
}
close $out
puts "trunk_boxes: [dict size $trunk] nets, $shapes shapes"
