read_db $::env(TRUNK_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDefUnits])}]

# trunk nets
source flow/judge/trunk_nets.tcl
set trunk [trunk_nets $block {clk ref_clk}]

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
