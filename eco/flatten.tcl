# the synthesized netlist, linked flat with OpenROAD's names, so that it compares with the database's
source $::env(PLATFORM_SETTINGS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

read_verilog $::env(NETLIST)
link_design sce
write_verilog $::env(FLAT_NETLIST)
