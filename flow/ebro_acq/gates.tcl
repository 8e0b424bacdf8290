# ============================================================================
# gates.tcl    Ebro-ACQ regional clock gate sites
# ============================================================================

lassign [core_box] core_left core_bottom core_right core_top
lassign [pin_center clk_core] root_x root_y

# Placed sinks of a gate's clock output: centroid and bounding box
proc sink_spread {gate} {
    set net [[$gate findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $gate} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend xs [ord::dbu_to_microns $x]
        lappend ys [ord::dbu_to_microns $y]
    }
    if {![llength $xs]} {
        error "gates: [$gate getName] drives no sink"
    }
    set count [llength $xs]
    return [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
                 [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc manhattan {x y} {
    return [expr {abs($x - $::root_x) + abs($y - $::root_y)}]
}

proc move_gate {gate x y} {
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $gate setPlacementStatus PLACED
    puts [format "gates: %-28s at (%7.1f, %7.1f) um, %5.0f um from clk_core" [$gate getName] $x $y [manhattan $x $y]]
}

# Candidate sites every 10 um, outside the macros and their halos, and
# 10 um clear of every spare cell, which stands FIRM
set keep_outs {}
set spare_boxes [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    lassign [inst_box $inst] left bottom right top
    if {[[$inst getMaster] isBlock]} {
        lappend keep_outs [list [expr {$left - $macro_halo}] [expr {$bottom - $macro_halo}] \
                                [expr {$right + $macro_halo}] [expr {$top + $macro_halo}]]
    } elseif {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} {
        if {[dict exists $spare_boxes $cluster]} {
            lassign [dict get $spare_boxes $cluster] cluster_left cluster_bottom cluster_right cluster_top
            set left   [expr {min($left, $cluster_left)}]
            set bottom [expr {min($bottom, $cluster_bottom)}]
            set right  [expr {max($right, $cluster_right)}]
            set top    [expr {max($top, $cluster_top)}]
        }
        dict set spare_boxes $cluster [list $left $bottom $right $top]
    }
}
dict for {cluster box} $spare_boxes {
    lassign $box left bottom right top
    lappend keep_outs [list [expr {$left - 10.0}] [expr {$bottom - 10.0}] [expr {$right + 10.0}] [expr {$top + 10.0}]]
}
set sites {}
for {set x [expr {$core_left + 5.0}]} {$x < $core_right - 5.0} {set x [expr {$x + 10.0}]} {
    for {set y [expr {$core_bottom + 5.0}]} {$y < $core_top - 5.0} {set y [expr {$y + 10.0}]} {
        set free 1
        foreach zone $keep_outs {
            lassign $zone left bottom right top
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend sites [list $x $y]
        }
    }
}

set gates [clock_gates regional]
set equalizer ""
foreach inst $gates {
    if {[string match *gate_equalizer* [$inst getName]]} {
        set equalizer $inst
    }
}
if {[llength $gates] != 5 || $equalizer eq ""} {
    error "gates: expected five regional clock gates with one for the equalizer"
}

# ----------------------------------------------------------------------------
# Equalizer gate
# ----------------------------------------------------------------------------

# The free site nearest the equalizer's centroid within the trunk's reach
lassign [sink_spread $equalizer] centre_x centre_y
set best {}
foreach site $sites {
    lassign $site x y
    if {[manhattan $x $y] > $trunk_reach_um} {
        continue
    }
    set offset [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$best eq "" || $offset < [lindex $best 0]} {
        set best [list $offset $x $y]
    }
}
lassign $best offset x y
move_gate $equalizer $x $y
set reach [manhattan $x $y]
set taken [list [list $x $y]]

# ----------------------------------------------------------------------------
# Other gates
# ----------------------------------------------------------------------------

# Each other gate takes a free site at the equalizer gate's trunk length,
# inside its region's sink box where the box reaches that length, and else
# nearest to the box, and no two gates share a site. Its leaf tree covers
# the rest of the way.
foreach gate $gates {
    if {$gate eq $equalizer} {
        continue
    }
    lassign [sink_spread $gate] centre_x centre_y left bottom right top
    set best {}
    foreach site $sites {
        lassign $site x y
        if {[lsearch -exact $taken $site] >= 0} {
            continue
        }
        set miss [expr {round(abs([manhattan $x $y] - $reach) / 10.0)}]
        set outside [expr {max(0.0, $left - $x, $x - $right) + max(0.0, $bottom - $y, $y - $top)}]
        set offset [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$best eq "" || $miss < [lindex $best 0] ||
            ($miss == [lindex $best 0] && ($outside < [lindex $best 1] ||
             ($outside == [lindex $best 1] && $offset < [lindex $best 2])))} {
            set best [list $miss $outside $offset $x $y]
        }
    }
    move_gate $gate [lindex $best 3] [lindex $best 4]
    lappend taken [lrange $best 3 4]
}

# ----------------------------------------------------------------------------
# Leaf gates
# ----------------------------------------------------------------------------

# A leaf gate drives one clock buffer, which the tree builder places among
# the gate's flops, so the gate stands at their centroid.
foreach gate [clock_gates leaf] {
    lassign [sink_spread $gate] centre_x centre_y
    $gate setLocation [ord::microns_to_dbu $centre_x] [ord::microns_to_dbu $centre_y]
    $gate setPlacementStatus PLACED
}
puts "gates: [llength [clock_gates leaf]] leaf gates at the centroids of their flops"
