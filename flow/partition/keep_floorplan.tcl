# Writes the die, rows, pins and macro sites of a hardened partition as a
# floorplan DEF, so that a later hardening of the same partition keeps its
# abstract. The macros are read back fixed, and the macro placer leaves them.
read_db $::env(KEEP_DB)
set block [ord::get_db_block]
set out $::env(KEEP_DIR)
file mkdir $out
write_def $out/full.def

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}

# DEF sections
# Tracks come again from the platform, and cells, nets and the grid from the
# new run, so only the die, rows, pins, blockages and macros are kept.
set input [open $out/full.def]
set output [open $out/floorplan.def.tmp w]
set section ""
set entry ""
set kept [dict create COMPONENTS {} PINS {}]
while {[gets $input line] >= 0} {
  set word [lindex [string trim $line] 0]
  if {$section eq ""} {
    switch -- $word {
      TRACKS - GCELLGRID {}
      VIAS - NONDEFAULTRULES - SPECIALNETS - NETS { set section $word }
      PINS - COMPONENTS { set section $word }
      BLOCKAGES { set section $word; puts $output $line }
      default { puts $output $line }
    }
    continue
  }
  if {$word eq "END" && [lindex [string trim $line] 1] eq $section} {
    if {$section in {COMPONENTS PINS}} {
      puts $output "$section [llength [dict get $kept $section]] ;"
      foreach item [dict get $kept $section] { puts $output $item }
    }
    if {$section in {COMPONENTS PINS BLOCKAGES}} { puts $output $line }
    set section ""
    continue
  }
  # supply pins come from the new grid
  switch -- $section {
    BLOCKAGES { puts $output $line }
    COMPONENTS - PINS {
      append entry $line "\n"
      if {[string match "*;" [string trim $line]]} {
        set keep [expr {$section eq "PINS" ? ![string match "*+ SPECIAL*" $entry] : [lindex $entry 1] in $macros}]
        if {$keep} { dict lappend kept $section [string trimright $entry] }
        set entry ""
      }
    }
  }
}
close $input
close $output
file rename -force $out/floorplan.def.tmp $out/floorplan.def
file delete $out/full.def

puts "keep_floorplan: [llength $macros] macros, die [[$block getDieArea] dx] by [[$block getDieArea] dy]"
