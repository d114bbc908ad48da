foreach corner {slow fast} {
  set partition_libs($corner) [file join [file dirname [file normalize [info script]]] partitions_deep_$corner.lib]
}
source [file join [file dirname [file normalize [info script]]] corners.tcl]
