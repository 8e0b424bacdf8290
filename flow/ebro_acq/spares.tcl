# ============================================================================
# spares.tcl    Ebro-ACQ spare cell clusters for metal-only changes
# ============================================================================

set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top

# ----------------------------------------------------------------------------
# Cluster layout
# ----------------------------------------------------------------------------

# Members as {name master}, e.g. {nand2_1 sg13g2_nand2_2}
set members {}
foreach {kind master count} $spare_cells {
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
        error "spares: no master $master in the kit"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list ${kind}_$index $master]
    }
}

# Every input goes to a tie cell with at most spare_tie_fanout loads. The
# flops hold their own tielo (D, CLK and RESET_B low, so Q stays 0), and
# the NAND and AOI gates take tiehi. The flops and their tie are left
# without dont_touch, because the tree builder stops on a dont_touch flop.
set tie_groups [dict create flop {} hi {} lo {}]
foreach member $members {
    lassign $member name master
    set group [switch -glob $name {
        dff*   { list flop }
        nand2* { list hi }
        aoi21* { list hi }
        default { list lo }
    }]
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            dict lappend tie_groups $group [list $name [$mterm getName]]
        }
    }
}
set ties {}
set tie_index [dict create sg13g2_tielo 0 sg13g2_tiehi 0]
dict for {group pins} $tie_groups {
    set master [expr {$group eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
        set index [dict get $tie_index $master]
        dict incr tie_index $master
        set level [expr {$group eq "hi" ? "hi" : "lo"}]
        lappend members [list tie${level}_$index $master]
        lappend ties [list tie${level}_$index $level $index [expr {$group ne "flop"}] \
            [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]]]
    }
}

# Two rows, filled widest cell first into the shorter row
set row_widths {0.0 0.0}
set offsets [dict create]
foreach member [lsort -decreasing -command {apply {{a b} {
    set width_a [[[ord::get_db] findMaster [lindex $a 1]] getWidth]
    set width_b [[[ord::get_db] findMaster [lindex $b 1]] getWidth]
    expr {$width_a - $width_b}
}}} $members] {
    lassign $member name master
    set row [expr {[lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1}]
    dict set offsets $name [list [lindex $row_widths $row] $row]
    lset row_widths $row [expr {[lindex $row_widths $row] + [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]}]
}
set cluster_width  [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {2 * $row_height}]

# ----------------------------------------------------------------------------
# Blocked areas
# ----------------------------------------------------------------------------

# Macros with their halo, and the root multiplexers with a 10 um margin
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set margin $macro_halo
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
        set margin 10.0
    } else {
        continue
    }
    lassign [inst_box $inst] left bottom right top
    lappend blocked [list [expr {$left - $margin}] [expr {$bottom - $margin}] \
                          [expr {$right + $margin}] [expr {$top + $margin}]]
}

# Row spans by row bottom, in um
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [$row getOrient]]
}

proc row_orient {x0 x1 y} {
    set key [ord::microns_to_dbu $y]
    if {![dict exists $::row_spans $key]} {
        return ""
    }
    foreach span [dict get $::row_spans $key] {
        lassign $span left right orient
        if {$left <= $x0 + 1e-6 && $right >= $x1 - 1e-6} {
            return $orient
        }
    }
    return ""
}

proc footprint_free {x y} {
    set x1 [expr {$x + $::cluster_width}]
    set y1 [expr {$y + $::cluster_height}]
    foreach zone $::blocked {
        lassign $zone left bottom right top
        if {$x < $right && $x1 > $left && $y < $top && $y1 > $bottom} {
            return 0
        }
    }
    return [expr {[row_orient $x $x1 $y] ne "" && [row_orient $x $x1 [expr {$y + $::row_height}]] ne ""}]
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# The grid's global_connect cannot reach a dont_touch cell, so the spares
# take their supply pins here, on the nets that the grid then completes.
set supply_nets [dict create]
foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSpecial
        $net setSigType $type
    }
    dict set supply_nets $type $net
}

# ----------------------------------------------------------------------------
# Grid sites
# ----------------------------------------------------------------------------

# Offsets from a grid point in steps of five sites and of one row, nearest
# first
set moves {}
set site_steps [expr {int($spare_move_um / (5 * $site_width))}]
set row_steps  [expr {int($spare_move_um / $row_height)}]
for {set rows -$row_steps} {$rows <= $row_steps} {incr rows} {
    for {set sites -$site_steps} {$sites <= $site_steps} {incr sites} {
        set dx [expr {5 * $sites * $site_width}]
        set dy [expr {$rows * $row_height}]
        if {abs($dx) + abs($dy) <= $spare_move_um} {
            lappend moves [list [expr {abs($dx) + abs($dy)}] $dx $dy]
        }
    }
}
set moves [lsort -real -index 0 $moves]

lassign $spare_grid columns grid_rows
set pitch_x [expr {($core_right - $core_left) / $columns}]
set pitch_y [expr {($core_top - $core_bottom) / $grid_rows}]
set map [open $build_dir/reports/spare_map.txt w]
puts $map [format "%-6s %-4s %9s %9s %9s %9s  %s" column row grid_x grid_y x y state]
set placed 0
for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        set grid_x [expr {$core_left + ($column + 0.5) * $pitch_x}]
        set grid_y [expr {$core_bottom + ($grid_row + 0.5) * $pitch_y}]

        # Cluster centre on the grid point, lower-left corner on a site
        set base_x [expr {$core_left + $site_width * round(($grid_x - $cluster_width / 2 - $core_left) / $site_width)}]
        set base_y [expr {$core_bottom + $row_height * round(($grid_y - $row_height - $core_bottom) / $row_height)}]
        set site {}
        foreach move $moves {
            lassign $move distance dx dy
            if {[footprint_free [expr {$base_x + $dx}] [expr {$base_y + $dy}]]} {
                set site [list [expr {$base_x + $dx}] [expr {$base_y + $dy}] $distance]
                break
            }
        }
        if {![llength $site]} {
            puts $map [format "%-6d %-4d %9.2f %9.2f %9s %9s  %s" $column $grid_row $grid_x $grid_y - - blocked]
            continue
        }
        lassign $site x y distance
        puts $map [format "%-6d %-4d %9.2f %9.2f %9.2f %9.2f  %s" $column $grid_row $grid_x $grid_y $x $y \
            [expr {$distance > 0 ? [format "moved %.1f um" $distance] : "on grid"}]]

        # Cells
        set prefix spare_${column}_${grid_row}
        foreach member $members {
            lassign $member name master
            lassign [dict get $offsets $name] offset row
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$name]
            set cell_y [expr {$y + $row * $row_height}]
            $inst setOrient [row_orient $x [expr {$x + $cluster_width}] $cell_y]
            $inst setLocation [ord::microns_to_dbu [expr {$x + $offset}]] [ord::microns_to_dbu $cell_y]
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type in {POWER GROUND}} {
                    $iterm connect [dict get $supply_nets $type]
                    $iterm setSpecial
                }
            }
        }

        # Ties, then dont_touch, which bars any later connection
        foreach tie $ties {
            lassign $tie name level index guarded pins
            set inst [$block findInst ${prefix}_$name]
            set net [odb::dbNet_create $block ${prefix}_${level}_$index]
            [$inst findITerm [expr {$level eq "hi" ? "L_HI" : "L_LO"}]] connect $net
            foreach pin $pins {
                lassign $pin member_name pin_name
                [[$block findInst ${prefix}_$member_name] findITerm $pin_name] connect $net
            }
            if {$guarded} {
                $net setDoNotTouch 1
                $inst setDoNotTouch 1
            }
        }
        foreach member $members {
            set name [lindex $member 0]
            if {![string match dff* $name] && ![string match tie* $name]} {
                [$block findInst ${prefix}_$name] setDoNotTouch 1
            }
        }
        incr placed
    }
}
close $map

set gates [expr {[llength $members] - [llength $ties]}]
puts [format "spares: %d clusters of %d gates and %d ties, %.1f x %.1f um, see %s" \
    $placed $gates [llength $ties] $cluster_width $cluster_height $build_dir/reports/spare_map.txt]
if {$placed != $spare_clusters} {
    error "spares: $placed clusters placed, but the plan has $spare_clusters"
}
