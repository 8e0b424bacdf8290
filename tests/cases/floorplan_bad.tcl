# ============================================================================
# floorplan_bad.tcl    Placed block with a broken floorplan
# ============================================================================

# Capture bank 1 is turned to face away from its channel partner, the second
# tap bank closes the tap channel, and a seed pin moves to the north edge.
source flow/lib/open.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set bank [lindex [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist] 1]
$bank setPlacementStatus PLACED
$bank setOrient R0

set tap [lindex [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist] 1]
$tap setPlacementStatus PLACED
lassign [$tap getLocation] x y
$tap setLocation $x [expr {$y + [ord::microns_to_dbu 60.0]}]

set die [$block getDieArea]
set pin [lindex [[$block findBTerm seed_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]

# A core one row short, and a starting cell area 5% larger
set rows [$block getRows]
set top [lindex $rows 0]
foreach row $rows {
    if {[[$row getBBox] yMax] > [[$top getBBox] yMax]} {
        set top $row
    }
}
set top_bottom [[$top getBBox] yMin]
odb::dbRow_destroy $top
set core [$block getCoreArea]
set short_core [odb::Rect]
$short_core init [$core xMin] [$core yMin] [$core xMax] $top_bottom
$block setCoreArea $short_core
set start_area [odb::dbDoubleProperty_find $block start_cell_area]
$start_area setValue [expr {1.05 * [$start_area getValue]}]

write_db $::env(BAD_DB)
