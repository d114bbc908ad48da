read_db $::env(TRUNK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scale [expr {double([$block getDefUnits])}]

# trunk nets
source flow/judge/trunk_nets.tcl
set trunk [trunk_nets $block {clk ref_clk}]

# The clock network's own shapes are its cells that the placed database does
# not hold, and the nets that reach one of them. This reads the same on the
# tool's top and the baseline's, since both fork from that database.
set placed [odb::dbDatabase_create]
odb::read_db $placed $::env(TRUNK_PLACED)
set before {}
foreach inst [[[$placed getChip] getBlock] getInsts] { dict set before [$inst getName] 1 }
set cells {}
set nets {}
dict for {name net} $trunk {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [dict exists $before [$inst getName]]} continue
    dict set cells [$inst getName] $inst
    dict set nets $name $net
  }
}
if {![dict size $cells]} { error "trunk_boxes: no trunk cell is new against $::env(TRUNK_PLACED)" }

# halo of one pitch
set first_pitch 0
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { set first_pitch [$layer getPitch]; break }
}
proc halo {layer} {
  if {$layer eq "NULL"} { return 0 }
  if {[$layer getType] eq "ROUTING"} { return [$layer getPitch] }
  return [expr {max([halo [$layer getLowerLayer]], [halo [$layer getUpperLayer]])}]
}
proc um {value} { return [format %.4f [expr {$value / $::scale}]] }

# routed shapes
set out [open $::env(TRUNK_OUT) w]
set own [open $::env(TRUNK_SHAPES) w]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set shapes 0
set vias 0
set length 0
dict for {name net} $trunk {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "trunk_boxes: trunk net $name has no routing" }
  set walk [odb::dbWirePathItr]
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $piece]} {
      set shape [$piece cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      puts $out "$name [join [lmap value $box { um $value }]]"
      incr shapes
      if {![dict exists $nets $name]} continue

      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [$via getTopLayer]
        set size [expr {max([halo [$via getBottomLayer]], [halo $layer])}]
        set kind via
        set label [$via getName]
        incr vias
      } else {
        set layer [$shape getTechLayer]
        set size [halo $layer]
        set kind wire
        set label [$layer getName]
        set width [expr {[$shape xMax] - [$shape xMin]}]
        set height [expr {[$shape yMax] - [$shape yMin]}]
        incr length [expr {max($width, $height) - min($width, $height)}]
      }
      lassign $box x1 y1 x2 y2
      set grown [list [expr {$x1 - $size}] [expr {$y1 - $size}] [expr {$x2 + $size}] [expr {$y2 + $size}]]
      puts $own "$kind $name $label [join [lmap value $grown { um $value }]]"
      puts $out "$name [join [lmap value $grown { um $value }]]"
    }
  }
}

# cells
dict for {name inst} $cells {
  set box [$inst getBBox]
  set grown [list [expr {[$box xMin] - $first_pitch}] [expr {[$box yMin] - $first_pitch}] \
    [expr {[$box xMax] + $first_pitch}] [expr {[$box yMax] + $first_pitch}]]
  puts $own "cell $name [[$inst getMaster] getName] [join [lmap value $grown { um $value }]]"
  puts $out "$name [join [lmap value $grown { um $value }]]"
}
puts $own "vias $vias"
puts $own "wire_um [um $length]"
close $own
close $out
puts "trunk_boxes: [dict size $trunk] nets, $shapes shapes; own [dict size $nets] nets, [dict size $cells] cells, $vias vias, [um $length] um"
