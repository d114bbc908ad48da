yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [list \
    $platform/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $platform/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $platform/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    $platform/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib] {
  read_liberty -lib $lib
}
foreach lib $::env(PARTITION_LIBS) {
  read_liberty -lib $lib
}

read_slang $::env(TOP_RTL) --top $::env(DESIGN) -G DATA_W=$::env(DATA_W)
hierarchy -check -top $::env(DESIGN)
yosys proc
opt_clean -purge
check -assert

write_verilog -noattr -noexpr $::env(NETLIST)
