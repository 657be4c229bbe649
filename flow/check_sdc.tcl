# Constraints on the synthesized netlist

# Read the design
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

# Read one mode and check it
puts "constraints: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
source $::env(CONSTRAINT_CHECK_TCL)
