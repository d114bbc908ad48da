# Every top net reached from the clock ports through top cells, ending at the
# partition clock pins, as a dict of net name to net. The root segment's nets
# are included: port nets, mux, divider, the generated-clock cell and any
# clone of it.
proc trunk_nets {block ports} {
  set trunk {}
  set pending {}
  foreach port $ports {
    set term [$block findBTerm $port]
    if {$term eq "NULL"} { error "trunk: no port $port" }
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
  return $trunk
}
