set level $::env(LEVEL)
source flow/settings/$level.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $black_boxes {
  read_lef $platform/lef/$macro.lef
}
foreach block $hardened_blocks {
  read_lef build/$block/$block.lef
}

# NETLIST
read_db $::env(DB)
write_verilog $::env(NETLIST)
