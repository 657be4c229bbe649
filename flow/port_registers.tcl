# Halo port registers beside their pins

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Follow a net through buffers and inverters, clock inverters that repair may use among them, to the
# registers that it reaches
proc registers_from {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$direction eq "in" && ![$iterm isInputSignal]} {
      continue
    }
    if {$direction eq "out" && ![$iterm isOutputSignal]} {
      continue
    }
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {[string match BUF* [$master getName]] || [string match *INV* [$master getName]]} {
      lappend ::path_cells $inst
      set pin [expr {$direction eq "in" ? "Y" : "A"}]
      set next [[$inst findITerm $pin] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[registers_from $next $direction]
      }
    }
  }
  return [lsort -unique $found]
}

# Move each halo port's register next to its pin, one row at the pin's height
# Global placement pulls the input registers towards the window logic, up to 180 um from their
# edge, and one leaf buffer then cannot drive the edge's port registers within the slew limit.
# The legalizer then finds the nearest free sites.
# Buffers and inverters between a register and its pin go beside the register. An output register
# that holds its value reads its port back through the inverter after its QN, and an inverter left
# at the window logic stretches the port path by both wires (run 028).
set moved 0
set path_moved 0
foreach {pattern direction} {halo_w_in* in halo_e_in* in halo_w_out* out halo_e_out* out} {
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set west [expr {[$pin xMin] <= [$core xMin]}]
    set margin [expr {round(2.0 * $dbu)}]
    set ::path_cells {}
    set registers [registers_from [$bterm getNet] $direction]
    set offset $margin
    foreach inst $registers {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {$west ? [$core xMin] + $margin : [$core xMax] - $margin - $width}]
      set y [expr {$pin_y - $height / 2}]
      $inst setLocation $x $y
      set offset [expr {max($offset, $margin + $width)}]
      incr moved
    }
    foreach inst [lsort -unique $::path_cells] {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {$west ? [$core xMin] + $offset : [$core xMax] - $offset - $width}]
      set y [expr {$pin_y - $height / 2}]
      $inst setLocation $x $y
      set offset [expr {$offset + $width}]
      incr path_moved
    }
  }
}
if {$moved < 56} {
  error "port registers: only $moved halo port registers found, expected 56"
}
puts "port registers: $moved halo port registers and $path_moved buffers and inverters moved next to their pins"
write_db $::env(MOVED_ODB)
