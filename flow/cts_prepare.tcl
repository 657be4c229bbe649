# Clock tree preparation

# Take the SRAM clock pins off their clock nets
# The tree builder would give the SRAMs a macro tree of their own, far ahead of the registers that
# feed them. They are hung on the register tree once it stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "clock tree: [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Price clock wires as M5, where the trunks run, in place of the platform's average layer
set_wire_rc -clock -layer M5
