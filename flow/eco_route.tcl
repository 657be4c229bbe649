# Route the touched nets of a spare-cell ECO with every other net held

source $::env(LAYOUT_TOOL_TCL)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]
set out $::env(ECO_OUT_DIR)

proc fail {message} {
  puts "eco route: FAIL $message"
  exit 1
}

# Read the touched nets
set touched [dict create]
set handle [open $::env(ECO_TOUCHED_NETS)]
while {[gets $handle name] >= 0} {
  if {$name ne ""} {
    if {[$block findNet $name] eq "NULL"} {
      fail "no net $name"
    }
    dict set touched $name 1
  }
}
close $handle

# Hold every other net: its wire becomes special wire of the same shapes
# The router moves neighbouring wires, clock trunks too, whatever their wire type or dont_touch, so
# only special wiring stays where it is.
set shape [odb::new_dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::new_dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::delete_dbWireShapeItr $shapes
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as $held_shapes special shapes, [dict size $touched] nets to route"

# Route the touched nets on the flow's layers
source [file join [file dirname [info script]] route_layers.tcl]
global_route -congestion_report_file $out/congestion.rpt
lassign [split $::env(ROUTE_SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $out/route_drc.rpt -verbose 1

# Count what the router left
file delete -force $out/route_check.rpt
check_route_rules $out/route_check.rpt
if {![file exists $out/route_check.rpt]} {
  fail "no violation report $out/route_check.rpt"
}
set handle [open $out/route_check.rpt]
set count [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "eco route: $count violations after routing"
if {$count} {
  fail "the route left $count violations, see $out/route_check.rpt"
}
write_def $out/routed.def

# Splice the routes of the touched nets into the patched DEF
proc def_nets {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set start [lsearch -regexp $lines {^NETS \d+ ;}]
  set end [lsearch -exact $lines "END NETS"]
  if {$start < 0 || $end < $start} {
    fail "$file has no NETS section"
  }
  set entries [dict create]
  set name ""
  for {set index [expr {$start + 1}]} {$index < $end} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*- (\S+)} $line -> found]} {
      set name $found
      dict set entries $name [list $index $index]
    } elseif {$name ne ""} {
      dict set entries $name [list [lindex [dict get $entries $name] 0] $index]
    }
  }
  return [list $lines $entries]
}

lassign [def_nets $::env(ECO_PATCHED_DEF)] patched_lines patched_entries
lassign [def_nets $out/routed.def] routed_lines routed_entries
set spliced {}
set next 0
foreach name [dict keys $touched] {
  if {![dict exists $patched_entries $name] || ![dict exists $routed_entries $name]} {
    fail "net $name is missing from a DEF"
  }
  lappend spliced [concat [dict get $patched_entries $name] [list $name]]
}
set output {}
foreach entry [lsort -integer -index 0 $spliced] {
  lassign $entry first last name
  lappend output {*}[lrange $patched_lines $next [expr {$first - 1}]]
  lassign [dict get $routed_entries $name] routed_first routed_last
  lappend output {*}[lrange $routed_lines $routed_first $routed_last]
  set next [expr {$last + 1}]
}
lappend output {*}[lrange $patched_lines $next end]
set handle [open $out/spliced.def w]
puts -nonewline $handle [join $output "\n"]
close $handle
puts "eco route: spliced [llength $spliced] routed nets into $out/spliced.def"
