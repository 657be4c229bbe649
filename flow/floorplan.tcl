# L-shaped core

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set notch_width [expr {round($::env(NOTCH_WIDTH) * $dbu)}]
set notch_height [expr {round($::env(NOTCH_HEIGHT) * $dbu)}]

# Shorten the rows beside the notch so that they start at its east edge
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $notch_height} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [expr {(($notch_width + $site_width - 1) / $site_width) * $site_width}]
  set sites [expr {([$box xMax] - $start) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set origin_y [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start $origin_y $orient HORIZONTAL $sites $site_width
  incr cut
}
puts "floorplan: $cut rows start at the notch edge"

# Keep cells and every routing layer out of the notch
# The routing obstruction stops 0.072 um short of the edges, because the rails of the row above the
# notch are centred on its edge and would lose their lower half, and because the kit reads the
# obstruction as a wide shape, which the pixel pins on the notch edges must clear by 0.072 um. The
# power grid keeps the same spacing from it, so its straps then end exactly on the notch edge.
odb::dbBlockage_create $block 0 0 $notch_width $notch_height
set margin [expr {round(0.072 * $dbu)}]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer 0 0 [expr {$notch_width - $margin}] [expr {$notch_height - $margin}]
  }
}
puts "floorplan: notch $::env(NOTCH_WIDTH) x $::env(NOTCH_HEIGHT) um blocked for placement and routing"

# Swap flops for scan flops
source $::env(SCAN_SWAP_TCL)

# Check the constraints on the scan netlist
source $::env(CONSTRAINT_CHECK_TCL)
