# Metal-only ECO on spare cells

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco $::env(ECO_NAME)
set out $::env(ECO_OUT_DIR)
file mkdir $out
source $::env(ECO_TAPS)

proc fail {message} {
  puts "eco spares: FAIL $message"
  exit 1
}

# Index the instances by name without escapes
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [string map {\\ {}} [$inst getName]] $inst
}

proc find_inst {name} {
  global insts
  if {![dict exists $insts $name]} {
    fail "no instance $name"
  }
  return [dict get $insts $name]
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$name has no pin $pin"
  }
  return $iterm
}

# Read the mapped patch
# The netlist holds one module of plain gates: ports, wires and instances with pins by name.
set text [read [open $::env(ECO_PATCH_NETLIST)]]
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text
if {[regexp {\massign\M} $text]} {
  fail "the patch netlist has assignments"
}
set patch_inputs {}
set patch_outputs {}
set gates {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^(input|output)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$} $statement -> direction range high low names]} {
    foreach name [split [string map {, " "} $names]] {
      if {$name eq ""} {
        continue
      }
      set bits [list $name]
      if {$range ne ""} {
        set bits {}
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          lappend bits "$name\[$bit\]"
        }
      }
      lappend patch_[set direction]s {*}$bits
    }
  } elseif {[regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name body]
            && $master ni {module wire}} {
    set pins {}
    foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^)\s]*)\s*\)} $body] {
      dict set pins $pin $net
    }
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      fail "patch gate $name has an unknown master $master"
    }
    lappend gates [list [string trimleft $name \\] $master $pins]
  }
}
puts "eco spares: patch of [llength $gates] gates, [llength $patch_inputs] inputs, [llength $patch_outputs] outputs"

# Check the changed registers against the comparison of the two syntheses
set listed_changed {}
set listed_added {}
set handle [open $::env(ECO_REGISTERS)]
while {[gets $handle line] >= 0} {
  if {[llength $line] == 0} {
    continue
  }
  switch -- [lindex $line 0] {
    changed {lappend listed_changed [lindex $line 1]}
    added {lappend listed_added [lrange $line 1 2]}
    default {fail "unknown line in $::env(ECO_REGISTERS): $line"}
  }
}
close $handle
set driven {}
foreach {port tap} $eco_ports {
  if {[lindex $tap 0] eq "drive"} {
    lappend driven [lindex $tap 1]
  }
}
set placed_registers [lmap {name clock d qn} $eco_registers {list $name $clock}]
if {[lsort $driven] ne [lsort $listed_changed]} {
  fail "the patch drives [lsort $driven], the syntheses differ at [lsort $listed_changed]"
}
if {[lsort $placed_registers] ne [lsort $listed_added]} {
  fail "the patch adds [lsort $placed_registers], the syntheses add [lsort $listed_added]"
}
puts "eco spares: [llength $driven] changed and [llength $placed_registers] added registers match the syntheses"

# Every port of the patch has a place, and every place a port
set port_places [dict create]
foreach {port tap} $eco_ports {
  dict set port_places $port $tap
}
foreach {name clock d qn} $eco_registers {
  dict set port_places $d [list register_d $name]
  dict set port_places $qn [list register_qn $name]
}
foreach port [concat $patch_inputs $patch_outputs] {
  if {![dict exists $port_places $port]} {
    fail "patch port $port has no place"
  }
}
if {[dict size $port_places] != [llength $patch_inputs] + [llength $patch_outputs]} {
  fail "places name ports that the patch lacks"
}

# Pin locations in database units
proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the layout net of each tap, behind the input buffer of a port
set tap_nets [dict create]
set tap_points [dict create]
foreach port $patch_inputs {
  set place [dict get $port_places $port]
  switch -- [lindex $place 0] {
    port {
      set bterm [$block findBTerm [lindex $place 1]]
      if {$bterm eq "NULL"} {
        fail "no port [lindex $place 1]"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    net {
      set net [[find_iterm [lindex $place 1] [lindex $place 2]] getNet]
      if {$net eq "NULL"} {
        fail "[lindex $place 1]/[lindex $place 2] has no net"
      }
    }
    register_qn {
      continue
    }
    default {
      fail "input $port has the place $place"
    }
  }
  dict set tap_nets $port $net
  set driver [net_driver $net]
  if {$driver eq ""} {
    fail "tap net [$net getName] has no driving cell"
  }
  dict set tap_points $port [iterm_point $driver]
}

# Find the pins that the outputs drive
set target_iterms [dict create]
foreach port $patch_outputs {
  set place [dict get $port_places $port]
  switch -- [lindex $place 0] {
    drive {
      dict set target_iterms $port [find_iterm [lindex $place 1] [lindex $place 2]]
    }
    register_d {}
    default {
      fail "output $port has the place $place"
    }
  }
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Free spares: logic with its output open and flops whose D is tied low
set free_gates [dict create]
set free_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential]} {
    set d_net [[$inst findITerm D] getNet]
    set driver [expr {$d_net eq "NULL" ? "" : [net_driver $d_net]}]
    if {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      dict lappend free_flops [clock_port [$inst findITerm CLK]] $inst
    }
  } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] eq "NULL"} {
    dict lappend free_gates $master $inst
  }
}
foreach {master spares} $free_gates {
  puts "eco spares: [llength $spares] free $master"
}
foreach {clock spares} $free_flops {
  puts "eco spares: [llength $spares] free flops on $clock"
}

# Substitutes for a master that runs short, with the pins they take
# A substitute input named low stays on its group's tie net, and a repeated input fills an AND or
# OR term. Outputs are Y throughout.
set substitutes {
  AND2x2_ASAP7_75t_L {
    AO21x1_ASAP7_75t_L {A1 A A2 B B low}
    AO32x1_ASAP7_75t_L {A1 A A2 B A3 B B1 low B2 low}
    AO332x1_ASAP7_75t_L {A1 A A2 B A3 B B1 low B2 low B3 low C1 low C2 low}
    OA332x1_ASAP7_75t_L {A1 A A2 low A3 low B1 B B2 low B3 low C1 B C2 low}
  }
  OR2x2_ASAP7_75t_L {
    AO21x1_ASAP7_75t_L {A1 A A2 A B B}
    AO32x1_ASAP7_75t_L {A1 A A2 A A3 A B1 B B2 B}
    AO332x1_ASAP7_75t_L {A1 A A2 A A3 A B1 B B2 B B3 B C1 low C2 low}
    OA332x1_ASAP7_75t_L {A1 A A2 B A3 low B1 A B2 B B3 low C1 A C2 B}
  }
  NAND2x1_ASAP7_75t_L {
    OAI22x1_ASAP7_75t_L {A1 A A2 low B1 B B2 low}
  }
  NOR2x1_ASAP7_75t_L {
    OAI22x1_ASAP7_75t_L {A1 A A2 B B1 A B2 B}
  }
  INVx1_ASAP7_75t_L {
    NAND2x1_ASAP7_75t_L {A A B A}
    NOR2x1_ASAP7_75t_L {A A B A}
    OAI22x1_ASAP7_75t_L {A1 A A2 A B1 A B2 A}
  }
  BUFx2_ASAP7_75t_L {
    HB1xp67_ASAP7_75t_L {A A}
    AND2x2_ASAP7_75t_L {A A B A}
    OR2x2_ASAP7_75t_L {A A B A}
  }
  HB1xp67_ASAP7_75t_L {
    BUFx2_ASAP7_75t_L {A A}
  }
  AO21x1_ASAP7_75t_L {
    AO32x1_ASAP7_75t_L {A1 A1 A2 A2 A3 A2 B1 B B2 B}
    AO332x1_ASAP7_75t_L {A1 A1 A2 A2 A3 A2 B1 B B2 B B3 B C1 low C2 low}
  }
  AO32x1_ASAP7_75t_L {
    AO332x1_ASAP7_75t_L {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2 C1 low C2 low}
  }
}
set penalty [expr {$::env(ECO_SUBSTITUTE_PENALTY) * $dbu}]

# Place each patch cell where its pins pull it
# Taps sit at their drivers and changed registers at their D pins. Gates and new registers start at
# the middle of the taps and move to the mean of their neighbours until they settle.
set nodes [dict create]
set node_nets [dict create]
foreach gate $gates {
  lassign $gate name master pins
  dict set nodes $name {}
  dict for {pin net} $pins {
    dict lappend node_nets $name $net
  }
}
foreach {name clock d qn} $eco_registers {
  dict set nodes $name {}
  dict set node_nets $name [list $d $qn]
}
set net_nodes [dict create]
dict for {node nets} $node_nets {
  foreach net $nets {
    dict lappend net_nodes $net $node
  }
}
set fixed [dict create]
dict for {port point} $tap_points {
  dict set fixed $port $point
}
dict for {port iterm} $target_iterms {
  dict set fixed $port [iterm_point $iterm]
}
set sum_x 0.0
set sum_y 0.0
dict for {port point} $fixed {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set middle [list [expr {$sum_x / [dict size $fixed]}] [expr {$sum_y / [dict size $fixed]}]]
set positions [dict create]
foreach node [dict keys $nodes] {
  dict set positions $node $middle
}

proc settle {} {
  global positions node_nets net_nodes fixed assigned
  for {set round 0} {$round < 60} {incr round} {
    foreach node [dict keys $positions] {
      if {[dict exists $assigned $node]} {
        continue
      }
      set points {}
      foreach net [dict get $node_nets $node] {
        if {[dict exists $fixed $net]} {
          lappend points [dict get $fixed $net]
        }
        foreach other [dict get $net_nodes $net] {
          if {$other ne $node} {
            lappend points [dict get $positions $other]
          }
        }
      }
      if {[llength $points]} {
        set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
        set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
        dict set positions $node [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
      }
    }
  }
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Take the nearest free flop of the clock for each new register
set assigned [dict create]
settle
foreach {name clock d qn} $eco_registers {
  if {![dict exists $free_flops $clock] || ![llength [dict get $free_flops $clock]]} {
    fail "no free spare flop on $clock for $name"
  }
  set point [dict get $positions $name]
  set best ""
  foreach flop [dict get $free_flops $clock] {
    set gap [distance $point [inst_point $flop]]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $flop $gap]
    }
  }
  set flop [lindex $best 0]
  dict set free_flops $clock [lsearch -all -inline -not -exact [dict get $free_flops $clock] $flop]
  dict set assigned $name [list $flop [[$flop getMaster] getName] {}]
  dict set positions $name [inst_point $flop]
  puts [format "eco spares: %s on %s, %.1f um from its pull" $name [$flop getName] [expr {[lindex $best 1] / double($dbu)}]]
}

# Take gates in the order of their known neighbours, each onto the nearest free spare of its master or,
# a penalty further, of a substitute
set gaps {}
set gate_info [dict create]
foreach gate $gates {
  dict set gate_info [lindex $gate 0] [lrange $gate 1 2]
}
while {[dict size $assigned] < [dict size $nodes]} {
  settle
  set pick ""
  foreach gate $gates {
    set name [lindex $gate 0]
    if {[dict exists $assigned $name]} {
      continue
    }
    set known 0
    foreach net [dict get $node_nets $name] {
      if {[dict exists $fixed $net]} {
        incr known
      }
      foreach other [dict get $net_nodes $net] {
        if {$other ne $name && [dict exists $assigned $other]} {
          incr known
        }
      }
    }
    if {$pick eq "" || $known > [lindex $pick 1]} {
      set pick [list $name $known]
    }
  }
  set name [lindex $pick 0]
  lassign [dict get $gate_info $name] master pins
  set point [dict get $positions $name]
  set best ""
  set options [list $master {}]
  if {[dict exists $substitutes $master]} {
    lappend options {*}[dict get $substitutes $master]
  }
  foreach {option pin_map} $options {
    if {![dict exists $free_gates $option]} {
      continue
    }
    foreach spare [dict get $free_gates $option] {
      set cost [expr {[distance $point [inst_point $spare]] + ($option eq $master ? 0 : $penalty)}]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $spare $cost $option $pin_map]
      }
    }
  }
  if {$best eq ""} {
    fail "no free spare for $name ($master)"
  }
  lassign $best spare cost option pin_map
  dict set free_gates $option [lsearch -all -inline -not -exact [dict get $free_gates $option] $spare]
  dict set assigned $name [list $spare $option $pin_map]
  lappend gaps [list [expr {[distance $point [inst_point $spare]] / double($dbu)}] $name [$spare getName]]
  dict set positions $name [inst_point $spare]
}
set gaps [lsort -real -index 0 $gaps]
set mean [expr {[tcl::mathop::+ {*}[lmap gap $gaps {lindex $gap 0}]] / [llength $gaps]}]
lassign [lindex $gaps end] farthest far_gate far_spare
puts [format "eco spares: gates lie %.1f um from their pull on average, at most %.1f um (%s on %s)" $mean $farthest \
  $far_gate $far_spare]

# Nets of the patch: taps and register outputs are existing nets, the rest are new
set touched [dict create]
set patch_nets [dict create]
dict for {port net} $tap_nets {
  dict set patch_nets $port $net
}
foreach {name clock d qn} $eco_registers {
  set flop [lindex [dict get $assigned $name] 0]
  set qn_net [[$flop findITerm QN] getNet]
  if {$qn_net eq "NULL"} {
    set qn_net [odb::dbNet_create $block "${eco}_$qn"]
    [$flop findITerm QN] connect $qn_net
  }
  dict set patch_nets $qn $qn_net
}
dict for {net nodes_on_net} $net_nodes {
  if {![dict exists $patch_nets $net]} {
    set new_name "${eco}_[string trim [string map {[ _ ] {}} $net] _]"
    if {[$block findNet $new_name] ne "NULL"} {
      fail "net $new_name exists already"
    }
    dict set patch_nets $net [odb::dbNet_create $block $new_name]
  }
}
dict for {port net} $patch_nets {
  dict set touched [$net getName] $net
}

# Free an instance or net of dont_touch while it is rewired, and keep the flag as it was
proc rewire {iterm net} {
  global touched
  set inst [$iterm getInst]
  set inst_flag [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_flag [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_flag
    dict set touched [$old getName] $old
  }
  if {$net ne "NULL"} {
    set flag [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $flag
    dict set touched [$net getName] $net
  }
  $inst setDoNotTouch $inst_flag
}

# Rewire the spares onto the patch nets
set used [dict create]
foreach gate $gates {
  lassign $gate name master pins
  lassign [dict get $assigned $name] spare option pin_map
  if {$pin_map eq ""} {
    dict for {pin net} $pins {
      dict set pin_map $pin $pin
    }
  } else {
    dict set pin_map Y Y
  }
  dict for {spare_pin gate_pin} $pin_map {
    set iterm [$spare findITerm $spare_pin]
    if {$iterm eq "NULL"} {
      fail "[$spare getName] has no pin $spare_pin"
    }
    if {$gate_pin eq "low"} {
      continue
    }
    if {![dict exists $pins $gate_pin]} {
      fail "patch gate $name has no pin $gate_pin"
    }
    set net [dict get $pins $gate_pin]
    if {$net eq "1'b0"} {
      continue
    }
    rewire $iterm [dict get $patch_nets $net]
  }
  dict incr used $option
  if {$option ne $master} {
    puts "eco spares: $name ($master) on [$spare getName] ($option)"
  }
}
foreach {name clock d qn} $eco_registers {
  set flop [lindex [dict get $assigned $name] 0]
  rewire [$flop findITerm D] [dict get $patch_nets $d]
  dict incr used "[[$flop getMaster] getName] on $clock"
}
dict for {port iterm} $target_iterms {
  rewire $iterm [dict get $patch_nets $port]
}

# Report the spares by type
dict for {master count} $used {
  puts "eco spares: used $count $master"
}
puts "eco spares: [dict size $assigned] spares used, [dict size $touched] nets touched"

# Check the connections of every patch net
dict for {net layout_net} $patch_nets {
  set drivers 0
  foreach iterm [$layout_net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  incr drivers [llength [$layout_net getBTerms]]
  if {$drivers != 1} {
    fail "net [$layout_net getName] has $drivers drivers"
  }
}

# Take the wires off the touched nets, for the router to lay anew
set handle [open $out/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $handle $name
}
close $handle

# Record the spares
set handle [open $out/spares.txt w]
foreach node [lsort [dict keys $assigned]] {
  lassign [dict get $assigned $node] spare option
  puts $handle [list $node [$spare getName] $option]
}
close $handle

# Record what a DEF does not carry: dont_touch flags, supply connection rules and the block's properties
set handle [open $out/block_settings.txt w]
foreach rule [$block getGlobalConnects] {
  if {[$rule getRegion] ne "NULL"} {
    fail "supply rules by region are not carried over"
  }
  set net [$rule getNet]
  puts $handle [list connect [$net getName] [$net getSigType] [$rule getInstPattern] [$rule getPinPattern]]
}
foreach property [odb::dbProperty_getProperties $block] {
  set name [$property getName]
  switch -- [$property getType] {
    0 {set value [[odb::dbStringProperty_find $block $name] getValue]}
    1 {set value [[odb::dbBoolProperty_find $block $name] getValue]}
    2 {set value [[odb::dbIntProperty_find $block $name] getValue]}
    3 {set value [[odb::dbDoubleProperty_find $block $name] getValue]}
    default {fail "block property $name has an unknown type"}
  }
  puts $handle [list property $name [$property getType] $value]
}
close $handle
set handle [open $out/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $handle [list inst [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $handle [list net [$net getName]]
  }
}
close $handle

write_db $out/patched.odb
write_def $out/patched.def
puts "eco spares: wrote $out/patched.def"
