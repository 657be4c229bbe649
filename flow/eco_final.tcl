# Database of a spare-cell ECO from its spliced DEF

source $::env(LAYOUT_TOOL_TCL)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]
set out $::env(ECO_OUT_DIR)

proc fail {message} {
  puts "eco final: FAIL $message"
  exit 1
}

# Restore the dont_touch flags of the base and the spares
set handle [open $::env(ECO_DONT_TOUCH)]
set flags 0
while {[gets $handle line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    fail "no $kind $name for dont_touch"
  }
  $object setDoNotTouch 1
  incr flags
}
close $handle
puts "eco final: $flags dont_touch flags restored"

# Restore the supply connection rules, the routing layers and the block's properties
set handle [open $::env(ECO_BLOCK_SETTINGS)]
while {[gets $handle line] >= 0} {
  switch -- [lindex $line 0] {
    connect {
      lassign $line kind net type inst_pattern pin_pattern
      add_global_connection -net $net -inst_pattern $inst_pattern -pin_pattern $pin_pattern \
        [expr {$type eq "GROUND" ? "-ground" : "-power"}]
    }
    property {
      lassign $line kind name type value
      set kinds {0 String 1 Bool 2 Int 3 Double}
      set old [odb::dbProperty_find $block $name]
      if {$old ne "NULL"} {
        odb::dbProperty_destroy $old
      }
      odb::db[dict get $kinds $type]Property_create $block $name $value
    }
    default {
      fail "unknown line in $::env(ECO_BLOCK_SETTINGS): $line"
    }
  }
}
close $handle
source [file join [file dirname [info script]] route_layers.tcl]
puts "eco final: [llength [$block getGlobalConnects]] supply rules, [llength [odb::dbProperty_getProperties $block]] properties"

# Check the whole layout for opens, rule violations and antennas
set faults [count_wiring_faults]
puts "eco final: $faults wiring faults"
file delete -force $out/final_check.rpt
check_route_rules $out/final_check.rpt
if {![file exists $out/final_check.rpt]} {
  fail "no violation report $out/final_check.rpt"
}
set handle [open $out/final_check.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "eco final: $violations violations in the whole layout"
set antennas [check_antennas -report_file $out/antennas.rpt]
puts "eco final: $antennas nets break the antenna rules"
if {$faults || $violations || $antennas} {
  fail "the layout has $faults wiring faults, $violations violations and $antennas antenna faults"
}

write_db $::env(ECO_FINAL_ODB)
puts "eco final: wrote $::env(ECO_FINAL_ODB)"
