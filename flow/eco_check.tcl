# Compare an ECO's final DEF with its base, net by net

proc fail {message} {
  puts "eco check: FAIL $message"
  exit 1
}

# Entries of one section of a DEF, by name
proc def_section {file section} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set start [lsearch -regexp $lines "^$section \\d+ ;"]
  set end [lsearch -exact $lines "END $section"]
  if {$start < 0 || $end < $start} {
    fail "$file has no $section section"
  }
  set entries [dict create]
  set name ""
  set text {}
  foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    if {[regexp {^\s*- (\S+)} $line -> found]} {
      if {$name ne ""} {
        dict set entries $name [join $text "\n"]
      }
      set name $found
      set text [list $line]
    } else {
      lappend text $line
    }
  }
  if {$name ne ""} {
    dict set entries $name [join $text "\n"]
  }
  return $entries
}

set touched [dict create]
set handle [open $::env(ECO_TOUCHED_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set touched $name 1
}
close $handle

# Cells: the same instances in the same places
set base [def_section $::env(ECO_BASE_DEF) COMPONENTS]
set eco [def_section $::env(ECO_FINAL_DEF) COMPONENTS]
if {[dict size $base] != [dict size $eco]} {
  fail "[dict size $base] cells in the base, [dict size $eco] after the ECO"
}
set moved 0
dict for {name text} $base {
  if {![dict exists $eco $name] || [dict get $eco $name] ne $text} {
    puts "eco check: cell $name differs"
    incr moved
  }
}
puts "eco check: [dict size $base] cells, $moved added, removed or moved"

# Supply wiring unchanged
set base [def_section $::env(ECO_BASE_DEF) SPECIALNETS]
set eco [def_section $::env(ECO_FINAL_DEF) SPECIALNETS]
set special_changed 0
dict for {name text} $base {
  if {![dict exists $eco $name] || [dict get $eco $name] ne $text} {
    puts "eco check: special net $name differs"
    incr special_changed
  }
}
if {[dict size $base] != [dict size $eco]} {
  incr special_changed
}
puts "eco check: [dict size $base] special nets, $special_changed changed"

# Signal nets: only the touched ones may change
set base [def_section $::env(ECO_BASE_DEF) NETS]
set eco [def_section $::env(ECO_FINAL_DEF) NETS]
set rerouted 0
set held_changed 0
set added 0
dict for {name text} $eco {
  if {![dict exists $base $name]} {
    incr added
    if {![dict exists $touched $name]} {
      puts "eco check: new net $name is not among the touched"
      incr held_changed
    }
  } elseif {[dict get $base $name] ne $text} {
    if {[dict exists $touched $name]} {
      incr rerouted
    } else {
      puts "eco check: held net $name differs"
      incr held_changed
    }
  }
}
set removed 0
dict for {name text} $base {
  if {![dict exists $eco $name]} {
    puts "eco check: net $name is gone"
    incr removed
  }
}
puts "eco check: [dict size $eco] nets, $rerouted of the base rerouted, $added new, $held_changed held nets changed, $removed removed"

# Spares by type
set used [dict create]
set handle [open $::env(ECO_SPARES)]
while {[gets $handle line] >= 0} {
  lassign $line node spare master
  dict incr used $master
}
close $handle
dict for {master count} $used {
  puts "eco check: spare $master used $count"
}

if {$moved || $special_changed || $held_changed || $removed} {
  fail "the ECO changed more than its touched nets"
}
puts "eco check: PASS only the [dict size $touched] touched nets differ from the base"
