# Clock arrival measurements

# Take the mean of the early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "clock arrival: no rising edge at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_of {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# List the register clock pins of one clock, without macros and clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Keep the scan flop pins of a list of pins and ports
proc register_pins {pins} {
  set kept {}
  foreach pin $pins {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend kept $pin
    }
  }
  return $kept
}

# List the clock pins of the registers that feed an SRAM
proc sram_input_registers {sram} {
  set starts [get_fanin -to [get_pins -of_objects $sram -filter "direction == input"] -startpoints_only]
  set registers [register_pins $starts]
  if {![llength $registers]} {
    error "clock arrival: no register feeds [get_full_name $sram]"
  }
  return $registers
}

# Report how far each SRAM clock pin leads the registers that feed it
proc report_sram_leads {stage} {
  foreach sram [get_cells -filter "ref_name =~ fakeram*" *] {
    set registers [sram_input_registers $sram]
    set clock_pin [get_pins -of_objects $sram -filter "name == clk"]
    set leads {}
    foreach scene {slow fast} {
      set lead [expr {[mean_of [lmap pin $registers {clock_arrival $pin $scene}]] - [clock_arrival $clock_pin $scene]}]
      lappend leads [format "%s %.1f ps" $scene $lead]
    }
    puts "$stage: [get_full_name $sram] leads its [llength $registers] input registers by [join $leads {, }]"
  }
}

# Report insertion and skew of every clock at each scene, over the registers and with the SRAM clock pins
proc report_clock_arrivals {stage} {
  set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
  foreach clock {clk pclk} {
    set pins [register_clock_pins $clock]
    foreach scene {slow fast} {
      set arrivals [lmap pin $pins {clock_arrival $pin $scene}]
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set line [format "%s: %s %s %d registers, insertion %.1f to %.1f ps, skew %.1f ps, mean %.1f ps" \
        $stage $clock $scene [llength $pins] $low $high [expr {$high - $low}] [mean_of $arrivals]]
      if {$clock eq "clk"} {
        set macro_arrivals [lmap pin $macro_pins {clock_arrival $pin $scene}]
        set low [tcl::mathfunc::min $low {*}$macro_arrivals]
        set high [tcl::mathfunc::max $high {*}$macro_arrivals]
        append line [format ", with SRAMs %.1f to %.1f ps, skew %.1f ps" $low $high [expr {$high - $low}]]
      }
      puts $line
    }
  }
}

# Count the hold buffers that repair has added so far
proc report_hold_buffers {stage} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  puts "$stage: $count hold buffers"
}
