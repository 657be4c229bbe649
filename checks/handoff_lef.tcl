# Abstract in OpenROAD

set design $::env(DESIGN_NAME)

# Read the kit and the abstract
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_CELL_LEF)
puts "handoff-views: reading the abstract"
read_lef $::env(HANDOFF_LEF)
puts "handoff-views: abstract read"

# Report the outline that OpenROAD keeps
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "handoff-views: no master $design in $::env(HANDOFF_LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set overlap_area 0
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getType] eq "OVERLAP"} {
    set overlap_area [expr {$overlap_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
}
set polygons [llength [$master getPolygonObstructions]]
if {$overlap_area > 0} {
  puts [format "handoff-views: overlap area %.3f um2 in %d polygon, bounding box %.3f x %.3f um" \
    $overlap_area $polygons [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Place the block with one probe cell in the notch and one above it
read_def $::env(HANDOFF_DEF)
puts "handoff-views: probe layout read"
catch {check_placement -verbose} result
puts "handoff-views: placement check: [expr {$result eq "" ? "clean" : $result}]"

# Count the rows that the row cutter leaves in the notch
lassign $::env(HANDOFF_NOTCH) notch_width notch_height
set block [ord::get_db_block]
cut_rows
set notch_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $notch_width * $dbu && [$box yMax] <= $notch_height * $dbu} {
    incr notch_rows
  }
}
puts "handoff-views: rows left in the notch after cut_rows: $notch_rows"
