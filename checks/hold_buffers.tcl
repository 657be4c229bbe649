# Hold buffers of one flow stage

source [file join [file dirname [info script]] read_layout.tcl]

# Follow a hold buffer's output through further hold buffers to the pins that it serves
proc served_pins {inst} {
  set pins {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        lappend pending $load
      } else {
        lappend pins $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins $bterm
    }
  }
  return $pins
}

# Sort each hold buffer by the first pin that it serves: scan input, SRAM input or functional
# Hold repair names its buffers hold<N>.
set block [ord::get_db_block]
set counts {scan 0 sram 0 functional 0}
set functional_pins {}
set functional_units {}
set hold 0
set cells 0
foreach inst [$block getInsts] {
  incr cells
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold
  set kind functional
  set pins [served_pins $inst]
  if {![llength $pins]} {
    error "hold buffer [$inst getName] serves no pin"
  }
  set pin [lindex $pins 0]
  if {[catch {$pin getMTerm}]} {
    set label "port"
  } else {
    set master [[$pin getInst] getMaster]
    set pin_name [[$pin getMTerm] getName]
    if {[$master isBlock]} {
      set kind sram
    } elseif {[string match SDF* [$master getName]] && $pin_name eq "SI"} {
      set kind scan
    }
    regsub {_ASAP7.*} [$master getName] {} cell
    set label "$cell/$pin_name"
  }
  dict incr counts $kind
  if {$kind eq "functional"} {
    dict incr functional_pins $label
    if {![catch {$pin getInst}]} {
      regexp {^([^.]+)} [string map {\\ {}} [[$pin getInst] getName]] -> unit
      dict incr functional_units $unit
    }
  }
}
puts "clock-report: stage $::env(STAGE) hold_buffers=$hold scan=[dict get $counts scan] sram=[dict get $counts sram] functional=[dict get $counts functional] cells=$cells"

# List the functional pins that hold buffers serve, most frequent first
set ranked [lsort -integer -decreasing -stride 2 -index 1 $functional_pins]
foreach {label count} [lrange $ranked 0 15] {
  puts "hold buffers: stage $::env(STAGE) functional $label $count"
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $functional_units]
foreach {unit count} [lrange $ranked 0 15] {
  puts "hold buffers: stage $::env(STAGE) functional in $unit $count"
}
