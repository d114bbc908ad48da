# the views of corners.tcl and the SLVT copies of the trunk cells, for
# in-place flavor swaps
source [file join [file dirname [file normalize [info script]]] corners.tcl]

read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach {corner tag} {slow SS fast FF} {
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_${tag}_nldm_220122.lib.gz
}
