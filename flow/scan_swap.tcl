# Scan flop swap

# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive and threshold. Both keep QN, so
# the stored value is unchanged. SE joins scan_en, and SI joins the D net until the chains are stitched,
# which leaves the function the same whatever scan_en holds.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $name -> edge suffix]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* $name] && ![string match ICG* $name]} {
      lappend left "[$inst getName] ($name)"
    }
    continue
  }
  set twin [$db findMaster SDF$edge$suffix]
  if {$twin eq "NULL"} {
    lappend left "[$inst getName] ($name)"
    continue
  }

  # Replace the instance under its own name, on the same nets
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {[dict get $nets D] ne "NULL"} {
    [$scan_flop findITerm SI] connect [dict get $nets D]
  }
  incr swapped
}

puts "scan swap: $swapped flops are scan flops"
if {[llength $left]} {
  error "scan swap: [llength $left] flops have no scan twin, such as [lindex $left 0]"
}
