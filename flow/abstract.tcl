# Layout abstract and netlist

set views_dir $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# Read the libraries and the layout
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
puts "abstract: read $::env(VIEWS_DB)"

# Take the floorplan's routing obstructions out of the notch
# They only keep the block's own router out, while the chip places and routes the lane receiver there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_width [expr {round($::env(NOTCH_WIDTH) * $dbu)}]
set notch_height [expr {round($::env(NOTCH_HEIGHT) * $dbu)}]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] <= $notch_width && [$box yMax] <= $notch_height} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "abstract: $removed obstructions taken out of the notch"

# Write the shapes as they are
write_abstract_lef $views_dir/${design}_raw.lef
puts "abstract: raw abstract in $views_dir/${design}_raw.lef"

# Write the netlist without cells that have no timing view
# Taps, fillers and decaps carry no logic, and a timer could not link them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![$master isBlock] && [llength [get_lib_cells -quiet */$name]] == 0} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $views_dir/$design.v
puts "abstract: netlist in $views_dir/$design.v, without [llength $physical] kinds of physical cell"
