# ============================================================================
# strap_access.tcl    Test top joining the abstract's straps from TopMetal2
# ============================================================================

# Sourced by read_views.tcl after the abstract is read, with $master the
# abstract's macro and $supply_pins and $supply_shapes its supply pins.

# ----------------------------------------------------------------------------
# Die around the block
# ----------------------------------------------------------------------------

set top_margin   [ord::microns_to_dbu 50.0]
set top_width    [expr {[$master getWidth] + 2 * $top_margin}]
set top_height   [expr {[$master getHeight] + 2 * $top_margin}]

set top_chip  [odb::dbChip_create [ord::get_db] [ord::get_db_tech]]
set top_block [odb::dbBlock_create $top_chip ${design_name}_top]
$top_block setDieArea  [odb::new_Rect 0 0 $top_width $top_height]
$top_block setCoreArea [odb::new_Rect 0 0 $top_width $top_height]

set block_inst [odb::dbInst_create $top_block $master u_block]
$block_inst setOrigin $top_margin $top_margin
$block_inst setPlacementStatus FIRM

foreach {net_name sig_type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $top_block $net_name]
    $net setSpecial
    $net setSigType $sig_type
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Chip grid
# ----------------------------------------------------------------------------

# Horizontal TopMetal2 stripes cross every strap, and the block's macro grid
# allows only TopVia2, as a chip that owns TopMetal2 would join it.
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_stripe -grid chip -layer TopMetal2 -width 6.0 -pitch 100.0 -offset 40.0
define_pdn_grid -name block -macro -instances u_block -voltage_domains CORE
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}

if {[catch {pdngen} message]} {
    verdict 0 "test top pdngen: [lindex [split $message \n] 0]"
}

# ----------------------------------------------------------------------------
# TopVia2 cuts on each strap
# ----------------------------------------------------------------------------

set cut_layer [[ord::get_db_tech] findLayer TopVia2]
set cuts {}
foreach net_name {VDD VSS} {
    foreach swire [[$top_block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            set count 0
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq $cut_layer} {
                    incr count
                }
            }
            if {!$count && [$via hasParams] && [[$via getViaParams] getCutLayer] eq $cut_layer} {
                set params [$via getViaParams]
                set count [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
            }
            if {!$count} {
                continue
            }

            # A cut whose landing lies under the abstract's TopMetal1
            # obstruction is counted apart, because the grid generator
            # drops vias there regardless and a chip router would not.
            set x_low  [expr {[$sbox xMin] - $top_margin}]
            set y_low  [expr {[$sbox yMin] - $top_margin}]
            set x_high [expr {[$sbox xMax] - $top_margin}]
            set y_high [expr {[$sbox yMax] - $top_margin}]
            set blocked 0
            foreach box [$master getObstructions] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"
                    && [$box xMin] < $x_high && [$box xMax] > $x_low
                    && [$box yMin] < $y_high && [$box yMax] > $y_low} {
                    set blocked 1
                    break
                }
            }
            lappend cuts [list $net_name [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}] $count $blocked]
        }
    }
}

# Each strap must take a cut at least every 302.4 um and within 151.2 um of
# each end, the feed pitch that the block's drop budget assumes.
set feed_pitch [ord::microns_to_dbu 302.4]
foreach name $supply_pins {
    set bare {}
    set gaps {}
    set shapes 0
    set total 0
    set under 0
    foreach shape $supply_shapes {
        lassign $shape pin layer x_low y_low x_high y_high
        if {$pin ne $name || [$layer getName] ne "TopMetal1"} {
            continue
        }
        incr shapes
        set landed 0
        set heights {}
        foreach cut $cuts {
            lassign $cut net_name x y count blocked
            if {$net_name ne $name || $x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} {
                continue
            }
            if {$blocked} {
                incr under $count
            } else {
                incr landed $count
                lappend heights $y
            }
        }
        incr total $landed
        if {!$landed} {
            lappend bare [format "x %.2f" [ord::dbu_to_microns $x_low]]
            lappend gaps [format "x %.2f" [ord::dbu_to_microns $x_low]]
            continue
        }
        set heights [lsort -integer $heights]
        set widest [expr {2 * max([lindex $heights 0] - $y_low, $y_high - [lindex $heights end])}]
        foreach lower [lrange $heights 0 end-1] upper [lrange $heights 1 end] {
            set widest [expr {max($widest, $upper - $lower)}]
        }
        if {$widest > $feed_pitch} {
            lappend gaps [format "x %.2f" [ord::dbu_to_microns $x_low]]
        }
    }
    verdict [expr {$shapes > 0 && ![llength $bare]}] \
        "test top $name straps reached from TopMetal2 ($total TopVia2 cuts on $shapes straps, $under more under an obstruction, [llength $bare] without) [lrange $bare 0 2]"
    verdict [expr {$shapes > 0 && ![llength $gaps]}] \
        "test top $name straps fed at most 302.4 um apart and 151.2 um from each end ([llength $gaps] not) [lrange $gaps 0 2]"
}
