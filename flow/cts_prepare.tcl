# Clock tree preparation

# Take each SRAM's clock gate off its clock net
# The tree builder would balance the gate like a register, which puts the SRAM behind the registers
# that feed it, or give it a macro tree far ahead of them. The gate's clock pin is hung on the register
# tree once it stands, with the SRAM's own buffer between the gate and the pin.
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
  set gate NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set gate [$other getInst]
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
    error "clock tree: [$inst getName] clock pin is not driven by a clock gate of its own"
  }
  $net setSigType CLOCK
  lappend ::sram_clock_pins [list [$inst getName] [$gate getName]]
  [$gate findITerm CLK] disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock gates taken off the tree"

# Price clock wires as M5, where the trunks run, in place of the platform's average layer
set_wire_rc -clock -layer M5
