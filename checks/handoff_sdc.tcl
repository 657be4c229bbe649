# Hand-off constraints in a fresh timing session

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
puts "handoff-views: libraries read"

read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(HANDOFF_SDC)
puts "handoff-views: constraints read"
