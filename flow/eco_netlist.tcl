# Netlist of an ECO's layout, each spare flop under the name of the register it holds

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Rename the spare flops in this session only
set handle [open $::env(ECO_SPARES)]
set renamed 0
while {[gets $handle line] >= 0} {
  lassign $line node spare master
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    puts "eco netlist: FAIL no spare $spare"
    exit 1
  }
  if {[[$inst getMaster] isSequential]} {
    $inst rename $node
    incr renamed
  }
}
close $handle
puts "eco netlist: $renamed spare flops take their register's name"
write_verilog $::env(NETLIST_FILE)
