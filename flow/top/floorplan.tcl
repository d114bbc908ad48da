source flow/top/corners.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.270
# A case may set CHANNEL_WIDTH in its params.mk. The bad-input check sets it
# out of range.
set channel_width [expr {[info exists ::env(CHANNEL_WIDTH)] ? $::env(CHANNEL_WIDTH) : 12.0}]
set channel_min 10.0
set channel_max 20.0
set edge_width 12.0
set halo_width 2.0

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# arrangement table
# One line per partition instance (instance, master, column, row,
# orientation), and one line "root - column row -" that puts the clock root
# at the channel crossing below and left of that slot. A slot that holds no
# partition is given as "empty - column row -".
set arrangement {}
set empty_slots {}
set table [open $::env(ARRANGEMENT)]
while {[gets $table line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 5} { error "floorplan: arrangement line '$line' has not five fields" }
  lassign $line name master column row orient
  if {$name eq "root"} {
    set root_slot [list $column $row]
    continue
  }
  if {$name eq "empty"} {
    lappend empty_slots $column,$row
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "floorplan: $name is not in the design" }
  if {[[$inst getMaster] getName] ne $master} {
    error "floorplan: $name is a [[$inst getMaster] getName], the table says $master"
  }
  if {$orient ni {N FN FS}} { error "floorplan: $name has orientation $orient, only N, FN and FS are allowed" }
  lappend arrangement $name $column $row $orient
}
close $table
if {![info exists root_slot]} { error "floorplan: the arrangement has no root line" }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $arrangement [$inst getName]] < 0} {
    error "floorplan: [$inst getName] is not in the arrangement"
  }
}

# orientation check
# The clock pin of every partition must face a channel between partitions,
# never the ring at the die edge, and every master with more than one copy
# must have a mirrored one.
proc clock_side {master} {
  set pin [$master findMTerm clk]
  if {$pin eq "NULL"} { error "floorplan: [$master getName] has no clk pin" }
  set box [$pin getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set distance [dict create \
      left [$box xMin] right [expr {$width - [$box xMax]}] \
      bottom [$box yMin] top [expr {$height - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}
array set mirrored_side {
  N,left left N,right right N,top top N,bottom bottom
  FN,left right FN,right left FN,top top FN,bottom bottom
  FS,left left FS,right right FS,top bottom FS,bottom top
}
set columns 0
set rows 0
foreach {name column row orient} $arrangement {
  set columns [expr {max($columns, $column + 1)}]
  set rows [expr {max($rows, $row + 1)}]
}
foreach key $empty_slots {
  lassign [split $key ,] column row
  set columns [expr {max($columns, $column + 1)}]
  set rows [expr {max($rows, $row + 1)}]
}
set copies {}
set mirrors {}
foreach {name column row orient} $arrangement {
  set master [[$block findInst $name] getMaster]
  set side [clock_side $master]
  set inner {}
  foreach {facing step_column step_row} {left -1 0 right 1 0 bottom 0 -1 top 0 1} {
    set next_column [expr {$column + $step_column}]
    set next_row [expr {$row + $step_row}]
    if {$next_column < 0 || $next_column >= $columns || $next_row < 0 || $next_row >= $rows} continue
    if {"$next_column,$next_row" in $empty_slots} continue
    lappend inner $facing
  }
  if {$mirrored_side($orient,$side) ni $inner} {
    error "floorplan: $name in $orient turns its clock pin to the die edge or an empty slot"
  }
  puts "orientation $name [$master getName] clock pin $side, $orient"
  dict incr copies [$master getName]
  if {$orient ne "N"} { dict incr mirrors [$master getName] }
}
dict for {master count} $copies {
  if {$count > 1 && ![dict exists $mirrors $master]} {
    error "floorplan: no mirrored copy of $master"
  }
}

# partition sizes
foreach {name column row orient} $arrangement {
  set key $column,$row
  if {[info exists slot($key)]} { error "floorplan: $name and $slot($key) share slot $key" }
  set master [[$block findInst $name] getMaster]
  set width($key) [expr {double([$master getWidth]) / $dbu}]
  set height($key) [expr {double([$master getHeight]) / $dbu}]
  set slot($key) $name
}
foreach key $empty_slots {
  if {[info exists slot($key)]} { error "floorplan: slot $key holds $slot($key) and is listed as empty" }
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {![info exists slot($column,$row)] && "$column,$row" ni $empty_slots} {
      error "floorplan: slot $column,$row is neither placed nor listed as empty"
    }
  }
}

# An empty slot takes the widest partition of its column and the tallest of
# its row, so that the slots around it line up as in a full array.
foreach key $empty_slots {
  lassign [split $key ,] empty_column empty_row
  set column_widths [lmap {name column row orient} $arrangement {
    if {$column != $empty_column} continue
    set width($column,$row)
  }]
  set row_heights [lmap {name column row orient} $arrangement {
    if {$row != $empty_row} continue
    set height($column,$row)
  }]
  if {![llength $column_widths] || ![llength $row_heights]} {
    error "floorplan: empty slot $key has no partition in its column or row"
  }
  set width($key) [tcl::mathfunc::max {*}$column_widths]
  set height($key) [tcl::mathfunc::max {*}$row_heights]
}

# positions
# The middle slot is the origin. Its column is centred on it horizontally
# and its row vertically, and every other partition sits one channel from
# its neighbour towards the middle column and the middle row. A partition of
# the middle column wider than the middle one overhangs the crossings beside
# it, so the channels across those crossings are widened to keep at least the
# narrowest channel at the corners, and likewise for the middle row.
set anchor_column [expr {$columns / 2}]
set anchor_row [expr {$rows / 2}]
set anchor $anchor_column,$anchor_row
if {$anchor in $empty_slots} { error "floorplan: the middle slot $anchor is empty" }
set overhang_x 0.0
set overhang_y 0.0
for {set row 0} {$row < $rows} {incr row} {
  set overhang_x [expr {max($overhang_x, ($width($anchor_column,$row) - $width($anchor)) / 2)}]
}
for {set column 0} {$column < $columns} {incr column} {
  set overhang_y [expr {max($overhang_y, ($height($column,$anchor_row) - $height($anchor)) / 2)}]
}
# The extra 0.1 um covers the snapping of place_macro to the track grid.
set side_gap [expr {max($channel_width, $channel_min + $overhang_x + 0.1)}]
set end_gap [expr {max($channel_width, $channel_min + $overhang_y + 0.1)}]
for {set row 0} {$row < $rows} {incr row} {
  set x0($anchor_column,$row) [expr {-$width($anchor_column,$row) / 2}]
  for {set column [expr {$anchor_column + 1}]} {$column < $columns} {incr column} {
    set inner [expr {$column - 1}],$row
    set gap [expr {$row == $anchor_row && $column == $anchor_column + 1 ? $side_gap : $channel_width}]
    set x0($column,$row) [expr {$x0($inner) + $width($inner) + $gap}]
  }
  for {set column [expr {$anchor_column - 1}]} {$column >= 0} {incr column -1} {
    set inner [expr {$column + 1}],$row
    set gap [expr {$row == $anchor_row && $column == $anchor_column - 1 ? $side_gap : $channel_width}]
    set x0($column,$row) [expr {$x0($inner) - $gap - $width($column,$row)}]
  }
}
for {set column 0} {$column < $columns} {incr column} {
  set y0($column,$anchor_row) [expr {-$height($column,$anchor_row) / 2}]
  for {set row [expr {$anchor_row + 1}]} {$row < $rows} {incr row} {
    set inner $column,[expr {$row - 1}]
    set gap [expr {$column == $anchor_column && $row == $anchor_row + 1 ? $end_gap : $channel_width}]
    set y0($column,$row) [expr {$y0($inner) + $height($inner) + $gap}]
  }
  for {set row [expr {$anchor_row - 1}]} {$row >= 0} {incr row -1} {
    set inner $column,[expr {$row + 1}]
    set gap [expr {$column == $anchor_column && $row == $anchor_row - 1 ? $end_gap : $channel_width}]
    set y0($column,$row) [expr {$y0($inner) - $gap - $height($column,$row)}]
  }
}
set placed_slots [array names slot]
set left [tcl::mathfunc::min {*}[lmap key $placed_slots {set x0($key)}]]
set bottom [tcl::mathfunc::min {*}[lmap key $placed_slots {set y0($key)}]]
set right [tcl::mathfunc::max {*}[lmap key $placed_slots {expr {$x0($key) + $width($key)}}]]
set top [tcl::mathfunc::max {*}[lmap key $placed_slots {expr {$y0($key) + $height($key)}}]]
set shift_x [expr {$edge_width - $left}]
set shift_y [expr {$edge_width - $bottom}]
foreach key [array names x0] {
  set x0($key) [expr {$x0($key) + $shift_x}]
  set y0($key) [expr {$y0($key) + $shift_y}]
}
set die_width [snap [expr {$right - $left + 2 * $edge_width}] $site_width]
set die_height [snap [expr {$top - $bottom + 2 * $edge_width}] $row_height]

# die and rows
set core_margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# partitions
foreach {name column row orient} $arrangement {
  place_macro -macro_name $name -location [list $x0($column,$row) $y0($column,$row)] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}

# channel check
set failures 0
foreach {name column row orient} $arrangement {
  set box($name) [[$block findInst $name] getBBox]
}
foreach {name column row orient} $arrangement {
  foreach {step_column step_row} {1 0 0 1} {
    set key [expr {$column + $step_column}],[expr {$row + $step_row}]
    if {![info exists slot($key)]} continue
    set other $slot($key)
    if {$step_column} {
      set gap [expr {double([$box($other) xMin] - [$box($name) xMax]) / $dbu}]
    } else {
      set gap [expr {double([$box($other) yMin] - [$box($name) yMax]) / $dbu}]
    }
    puts [format "channel %-10s %-10s %6.2f um" $name $other $gap]
    if {$gap < $channel_min || $gap > $channel_max} {
      puts "error: channel between $name and $other is $gap um, outside $channel_min to $channel_max um"
      incr failures
    }
  }
}
set names [lmap {name column row orient} $arrangement {set name}]
foreach name $names {
  foreach other $names {
    if {[string compare $name $other] >= 0} continue
    set gap_x [expr {max([$box($other) xMin] - [$box($name) xMax], [$box($name) xMin] - [$box($other) xMax])}]
    set gap_y [expr {max([$box($other) yMin] - [$box($name) yMax], [$box($name) yMin] - [$box($other) yMax])}]
    if {max($gap_x, $gap_y) < $channel_min * $dbu - 1} {
      puts "error: $name and $other are closer than $channel_min um"
      incr failures
    }
  }
}
if {$failures} { error "floorplan: $failures channels out of range" }

# clock root
# The root cells sit at the channel crossing below and left of the root
# slot, and stay fixed through global placement. Detailed placement then
# legalizes them in place. A root in the first column or the first row sits
# in the edge ring on that side, and a root one column past the last sits in
# the right ring, below and right of the last column's partition.
lassign $root_slot root_column root_row
if {$root_column < 0 || $root_column > $columns || $root_row < 0 || $root_row >= $rows} {
  error "floorplan: the root slot $root_column,$root_row is outside the array"
}
if {$root_column == 0} {
  set root_side left
} elseif {$root_column == $columns} {
  set root_side right
} elseif {$root_row == 0} {
  set root_side bottom
} else {
  set root_side inside
}
set root_key [expr {min($root_column, $columns - 1)}],$root_row
if {![info exists slot($root_key)]} { error "floorplan: the root slot $root_key is empty" }
set gap_y [expr {$root_row == 0 ? $edge_width : $channel_width}]
if {$root_side eq "right"} {
  set root_x [expr {$x0($root_key) + $width($root_key) + $edge_width / 2}]
} else {
  set root_gap [expr {$root_column == 0 ? $edge_width : $channel_width}]
  set root_x [expr {$x0($root_key) - $root_gap / 2}]
}
set port_x $root_x
set root_y [expr {$y0($root_key) - $gap_y / 2}]
set root_x [expr {$core_margin + round(($root_x - $core_margin) / $site_width) * $site_width}]
set root_y [expr {$core_margin + round(($root_y - $core_margin) / $row_height) * $row_height}]
set row_index [expr {round(($root_y - $core_margin) / $row_height)}]
set root_point [list $root_x $root_y]
puts [format "root at %.3f %.3f um, %s" $root_x $root_y $root_side]
foreach name {u_clk_tie u_clk_sel_inv u_clk_mux u_clk_div u_clk_half} {
  set inst [$block findInst $name]
  $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
  $inst setPlacementStatus FIRM
  set root_x [expr {$root_x + double([[$inst getMaster] getWidth]) / $dbu + 2 * $site_width}]
}

# distance of each group's farthest clock pin from the root
set group_reach {}
foreach {name column row orient} $arrangement {
  set inst [$block findInst $name]
  set pin [[$inst findITerm clk] getBBox]
  lassign $root_point x y
  set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2.0 / $dbu - $x) + abs(([$pin yMin] + [$pin yMax]) / 2.0 / $dbu - $y)}]
  set clock [[[$inst findITerm clk] getNet] getName]
  if {![dict exists $group_reach $clock] || $distance > [dict get $group_reach $clock]} {
    dict set group_reach $clock $distance
  }
}
dict for {clock distance} $group_reach {
  puts [format "farthest clock pin on %s %.1f um from the root" $clock $distance]
}

# clock ports
# They are on the root's own edge, beside it. A root inside the array takes
# them on the left edge, in the channel below the first column's partition
# of the root's row.
set offset 0
if {$root_side eq "bottom"} {
  set clock_x [expr {0.012 + round(($port_x - 0.012) / 0.048) * 0.048}]
  foreach port {clk ref_clk clk_sel} {
    place_pin -pin_name $port -layer M5 -location [list [expr {$clock_x + $offset}] 0] \
        -pin_size {0.024 0.24} -force_to_die_boundary
    set offset [expr {$offset + 0.96}]
  }
} else {
  set port_column [expr {$root_side eq "right" ? $columns - 1 : 0}]
  set port_edge [expr {$root_side eq "right" ? $die_width : 0}]
  if {![info exists slot($port_column,$root_row)]} { error "floorplan: slot $port_column,$root_row beside the clock ports is empty" }
  set clock_y [expr {$y0($port_column,$root_row) - $gap_y / 2}]
  set clock_y [expr {0.012 + round(($clock_y - 0.012) / 0.048) * 0.048}]
  foreach port {clk ref_clk clk_sel} {
    place_pin -pin_name $port -layer M4 -location [list $port_edge [expr {$clock_y + $offset}]] \
        -pin_size {0.24 0.024} -force_to_die_boundary
    set offset [expr {$offset + 0.96}]
  }
}

# other ports
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 20 -min_distance 0.192

# taps and grid
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_width -halo_width_y $halo_width
source flow/top/pdn.tcl

write_db $::env(OUT_DB)
