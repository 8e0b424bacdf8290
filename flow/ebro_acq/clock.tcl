# ============================================================================
# clock.tcl    Ebro-ACQ clock trunk, leaf trees and padding
# ============================================================================

source flow/lib/clock_layers.tcl

set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top

set trunk_buffer      sg13g2_buf_16
set trunk_segment_um  600.0
set leaf_buffer       sg13g2_buf_16
set pad_buffer        sg13g2_buf_8
set tree_buffers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_cluster_size 8
set tree_cluster_um   100.0
set tree_buffer_um    300.0
set pad_step_ns       0.10
set leaf_pad_buffer   sg13g2_buf_4
set leaf_pad_step_ns  0.08
set skew_window_ns    0.35
set far_sink_um       200.0

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

proc snap_x {x} {
    return [expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}]
}

proc snap_y {y} {
    return [expr {$::core_bottom + round(($y - $::core_bottom) / $::row_height) * $::row_height}]
}

proc add_cell {name master x y} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $cell setLocation [ord::microns_to_dbu [snap_x $x]] [ord::microns_to_dbu [snap_y $y]]
    $cell setPlacementStatus PLACED
    return $cell
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc join_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# A buffer at (x, y) that takes in_net and drives a new net. A net never
# takes the name of a cell, because SPEF readers then take its nodes for
# pins of that cell.
proc add_buffer {name master x y in_net} {
    set cell [add_cell $name $master $x $y]
    join_pin [$cell findITerm A] $in_net
    set out_net [add_net ${name}_out]
    join_pin [$cell findITerm X] $out_net
    return [list $cell $out_net]
}

# Point at distance d along the path that runs south from (x0, y0) to y1 and
# then east or west to x1
proc along_path {x0 y0 x1 y1 d} {
    set drop [expr {abs($y0 - $y1)}]
    if {$d <= $drop} {
        return [list $x0 [expr {$y0 - $d * ($y0 > $y1 ? 1 : -1)}]]
    }
    return [list [expr {$x0 + ($d - $drop) * ($x1 > $x0 ? 1 : -1)}] $y1]
}

# ----------------------------------------------------------------------------
# Root, gates and ungated sinks
# ----------------------------------------------------------------------------

set root_mux  [root_mux_of clk_core]
set root_net  [[$root_mux findITerm X] getNet]
lassign [$root_mux getLocation] root_x root_y
set root_x [ord::dbu_to_microns $root_x]
set root_y [ord::dbu_to_microns $root_y]

set gates [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" &&
        [regexp {u_gate_(\w+)\.} [$inst getName] -> region]} {
        dict set gates $region $inst
    }
}
if {[dict size $gates] != 5} {
    error "clock: expected five regional gates, found [dict keys $gates]"
}

# Leaf gates leave their region's net until its tree is built, and are then
# hung from the tree net whose arrival lets their flops end with the rest of
# the region. A leaf gate keeps the site at the centroid of its flops.
set leaf_gates  [clock_gates leaf]
set leaf_region [dict create]
foreach gate $leaf_gates {
    set net [[$gate findITerm CLK] getNet]
    set region ""
    if {$net eq $root_net} {
        set region ungated
    }
    dict for {name regional} $gates {
        if {$net eq [[$regional findITerm GCLK] getNet]} {
            set region $name
        }
    }
    if {$region eq ""} {
        error "clock: leaf gate [$gate getName] is clocked from neither a regional gate nor the root"
    }
    dict set leaf_region $gate $region
    [$gate findITerm CLK] disconnect
    $gate setPlacementStatus FIRM

    # The tree builder finds its root nets by name, and cannot find one
    # whose name holds the brackets of an RTL array.
    [[$gate findITerm GCLK] getNet] rename clock_leaf_gate_[dict size $leaf_region]_out
}
puts "clock: [llength $leaf_gates] leaf gates"

set ungated_sinks {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $root_mux || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        continue
    }
    lappend ungated_sinks $iterm
}

# ----------------------------------------------------------------------------
# Trunk plan
# ----------------------------------------------------------------------------

# The gates stand at one trunk length from the clk_core pin, on a line of
# constant x - y. Every point north-west of all of them is at the same
# Manhattan distance from each, so the trunk runs east along the north row
# strip to the x of the westmost gate and splits there into equal branches
# that run south and then east.
set ends [dict create]
dict for {region gate} $gates {
    lassign [$gate getLocation] x y
    dict set ends $region [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set split_x [tcl::mathfunc::min {*}[lmap site [dict values $ends] {lindex $site 0}]]
set split_y $root_y
lassign [dict get $ends equalizer] gate_x gate_y
set gate_diagonal [expr {$gate_x - $gate_y}]

# The ungated tap takes the free site on the gates' line that lies nearest,
# summed over Manhattan distance, to the flops and macro that it clocks.
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [inst_box $inst] left bottom right top
        lappend keep_outs [list [expr {$left - $macro_halo}] [expr {$bottom - $macro_halo}] \
                                [expr {$right + $macro_halo}] [expr {$top + $macro_halo}]]
    }
}
set sink_sites [lmap iterm $ungated_sinks {
    lassign [[$iterm getInst] getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}]
set best {}
for {set x [expr {$split_x + 10.0}]} {$x < $core_right - 10.0} {set x [expr {$x + 10.0}]} {
    set y [expr {$x - $gate_diagonal}]
    if {$y < $core_bottom + 10.0 || $y > $split_y} {
        continue
    }
    set free 1
    foreach zone $keep_outs {
        lassign $zone left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set free 0
            break
        }
    }
    if {!$free} {
        continue
    }
    set total 0.0
    foreach site $sink_sites {
        set total [expr {$total + abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
    }
    if {$best eq "" || $total < [lindex $best 0]} {
        set best [list $total $x $y]
    }
}
dict set ends ungated [lrange $best 1 2]

# Branch lengths differ only by the 10 um grid of the gate sites, so every
# branch gets the same number of repeaters at equal fractions of its length.
set spine_um  [expr {abs($split_x - $root_x) + abs($split_y - $root_y)}]
set branch_um 0.0
dict for {region site} $ends {
    lassign $site x y
    set branch_um [expr {max($branch_um, abs($x - $split_x) + abs($split_y - $y))}]
}
set spine_stages  [expr {max(1, int(ceil($spine_um / $trunk_segment_um)))}]
set branch_stages [expr {max(1, int(ceil($branch_um / $trunk_segment_um)))}]
puts [format "clock: spine %.0f um in %d stages, branches %.0f um in %d stages" \
    $spine_um $spine_stages $branch_um $branch_stages]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

set trunk_nets [list $root_net]

set net $root_net
for {set stage 0} {$stage < $spine_stages} {incr stage} {
    set x [expr {$root_x + ($split_x - $root_x) * $stage / double($spine_stages)}]
    lassign [add_buffer clock_trunk_spine_$stage $trunk_buffer $x $root_y $net] cell net
    lappend trunk_nets $net
}
set split_net $net

set branch_ends [dict create]
dict for {region site} $ends {
    lassign $site end_x end_y
    set length [expr {abs($end_x - $split_x) + abs($split_y - $end_y)}]
    set net $split_net
    for {set stage 0} {$stage < $branch_stages} {incr stage} {
        lassign [along_path $split_x $split_y $end_x $end_y [expr {$length * $stage / double($branch_stages)}]] x y
        lassign [add_buffer clock_trunk_${region}_$stage $trunk_buffer $x $y $net] cell net
        lappend trunk_nets $net
    }
    dict set branch_ends $region $net
    puts [format "clock: branch %-10s to (%7.1f, %7.1f) um, %5.0f um from the split" $region $end_x $end_y $length]
}

dict for {region gate} $gates {
    join_pin [$gate findITerm CLK] [dict get $branch_ends $region]
}

# ----------------------------------------------------------------------------
# Macro channels
# ----------------------------------------------------------------------------

# The clock layers cannot cross a macro, and the tree builder places its
# buffers without regard to them. In run fx-1 the registers in the tap
# channel, between the two tap banks, took their clock from a buffer south
# of the lower bank, whose wire ran round the bank to the channel's open
# end and back (0.36 ns from that buffer's pin to the leaf buffers), and
# they were the block's latest leaves at 2.675 ns. A buffer added at the
# open end for them (run fx-3) still ended at 2.705 ns, with five tree
# levels ahead of it. The sinks in a channel between two stacked macros
# therefore get a leaf root of their own at its open end, fed from the
# regional gate by a chain of strong buffers, and the tree builder builds
# their tree inside the channel.
set channel_gap_um   150.0
set channel_mouth_um 12.0
set channel_feed_um  300.0
set channels {}
set stacked [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach lower $stacked {
    lassign [inst_box $lower] lower_left lower_bottom lower_right lower_top
    foreach upper $stacked {
        lassign [inst_box $upper] upper_left upper_bottom upper_right upper_top
        set gap [expr {$upper_bottom - $lower_top}]
        if {$gap <= 0 || $gap > $channel_gap_um ||
            abs($upper_left - $lower_left) > 1.0 || abs($upper_right - $lower_right) > 1.0} {
            continue
        }
        if {$lower_left - $core_left < $core_right - $lower_right} {
            set mouth_x [expr {$lower_right + $channel_mouth_um}]
        } else {
            set mouth_x [expr {$lower_left - $channel_mouth_um}]
        }
        lappend channels [list $lower_left $lower_top $lower_right $upper_bottom $mouth_x [expr {($lower_top + $upper_bottom) / 2.0}]]
    }
}
puts "clock: [llength $channels] macro channels"

proc channel_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set index 0
    foreach channel $::channels {
        lassign $channel left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return $index
        }
        incr index
    }
    return -1
}

# A leaf root at a channel's open end for the given sinks, fed from the
# source net through strong buffers at most channel_feed_um apart. The
# first stands beside the gate, as the other leaf roots do: in run fx-4 the
# first stood 250 um out, and the weak gate cell's longer wire made every
# leaf of the equalizer region 0.3 ns later.
proc add_channel_root {region source sinks index x y} {
    lassign [lindex $::channels $index] left bottom right top mouth_x mouth_y
    set length [expr {abs($mouth_x - $x) + abs($mouth_y - $y)}]
    set stages [expr {max(1, int(ceil($length / $::channel_feed_um)))}]
    lassign [add_buffer clock_channel_${region}_${index}_0 $::leaf_buffer [expr {$x + 6.0}] [expr {$y + 12.0}] $source] cell net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        lassign [along_path $x $y $mouth_x $mouth_y [expr {$length * $stage / double($stages)}]] buffer_x buffer_y
        set name clock_channel_${region}_${index}_$stage
        if {$stage == $stages} {
            set name clock_leaf_${region}_channel_$index
        }
        lassign [add_buffer $name $::leaf_buffer $buffer_x $buffer_y $net] cell net
    }
    foreach iterm $sinks {
        join_pin $iterm $net
    }
    dict lappend ::leaf_nets $region $net
    puts [format "clock: %s, %d sinks in channel %d, %d buffers over %.0f um" $region [llength $sinks] $index $stages $length]
}

# ----------------------------------------------------------------------------
# Leaf roots
# ----------------------------------------------------------------------------

# Below each gate a strong buffer takes every sink, and the tree builder
# starts from its output. A region with more sinks than split_sinks is cut
# in two at the median x, then each half at the median y, and so on, until
# no part has more; each part gets a strong buffer of its own and a
# shallower tree. In release 1.4 the equalizer's 3,868 sinks were cut in
# two. Its leaf gates leave it about 1,940 sinks, under 1.4's limit of
# 2,000, and in run trial-89 its single tree ended 0.22 ns later than the
# two of 1.4 (2.952 ns against 2.731 ns on global routes, before padding),
# which made it the deepest region and every other region was padded to it.
proc split_parts {sinks axis} {
    if {[llength $sinks] <= $::split_sinks} {
        return [list $sinks]
    }
    set ordered [lsort -real -index 0 [lmap iterm $sinks {
        list [ord::dbu_to_microns [lindex [[$iterm getInst] getLocation] $axis]] $iterm
    }]]
    set half [expr {[llength $ordered] / 2}]
    set next [expr {1 - $axis}]
    return [concat \
        [split_parts [lmap pair [lrange $ordered 0 [expr {$half - 1}]] {lindex $pair 1}] $next] \
        [split_parts [lmap pair [lrange $ordered $half end] {lindex $pair 1}] $next]]
}

proc add_leaf_roots {region source sinks x y} {
    set rest {}
    set in_channel [dict create]
    foreach iterm $sinks {
        set index [channel_of $iterm]
        if {$index < 0} {
            lappend rest $iterm
        } else {
            dict lappend in_channel $index $iterm
        }
    }
    set sinks $rest
    set groups [split_parts $sinks 0]
    set index 0
    foreach group $groups {
        set name clock_leaf_$region[expr {$index ? "_$index" : ""}]
        lassign [add_buffer $name $::leaf_buffer [expr {$x + 6.0 + 12.0 * $index}] $y $source] cell net
        foreach iterm $group {
            join_pin $iterm $net
        }
        dict lappend ::leaf_nets $region $net
        incr index
    }
    puts "clock: $region, [llength $sinks] sinks in [llength $groups] parts"
    dict for {index members} $in_channel {
        add_channel_root $region $source $members $index $x $y
    }
    dict set ::pad_sources $region $source
}

set split_sinks 1000
set leaf_nets   [dict create]
set pad_sources [dict create]
set entry_pins  [dict create]
# A regional gate is a weak cell, so one strong buffer beside it takes all
# its loads. In run fx-6 the equalizer's gate drove its two leaf roots, the
# channel feed and a leaf gate's feeder itself, and its output came 0.14 ns
# later than with the two leaf roots alone (run fx-1), and the leaf roots'
# 0.20 ns later.
dict for {region gate} $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated_net getITerms] {
        if {[$iterm getInst] eq $gate} continue
        set iterm
    }]
    lassign [dict get $ends $region] gate_x gate_y
    lassign [add_buffer clock_region_$region $leaf_buffer [expr {$gate_x + 6.0}] [expr {$gate_y - 12.0}] $gated_net] cell region_net
    add_leaf_roots $region $region_net $sinks {*}[dict get $ends $region]
    dict set entry_pins $region [string map {\\ {}} [$gate getName]]/CLK
}
add_leaf_roots ungated [dict get $branch_ends ungated] $ungated_sinks {*}[dict get $ends ungated]
dict set entry_pins ungated clock_trunk_ungated_[expr {$branch_stages - 1}]/X

# ----------------------------------------------------------------------------
# Trunk wiring rule
# ----------------------------------------------------------------------------

set widths   {}
set spacings {}
foreach name {Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend widths   $name [ord::dbu_to_microns [expr {2 * [$layer getWidth]}]]
    lappend spacings $name [ord::dbu_to_microns [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# clk_scan branches
# ----------------------------------------------------------------------------

# In shift mode clk_scan reaches each tree through the second input of its
# root multiplexer. Each branch is a chain of strong buffers along its path
# from the south pin. The earlier branch is then padded until the clk_smp
# leaves arrive with the mean of the clk_core leaves, so that the port
# registers of all eight chains share one window. The chains are built
# before the trees, since the tree builder buffers any clock net that it
# finds too long.
set scan_segment_um 500.0
set scan_pad_cell   sg13g2_dlygate4sd3_1
set scan_net        [[$block findBTerm clk_scan] getNet]
lassign [pin_center clk_scan] scan_x scan_y

# A point moved clear of every macro and its halo, along x
proc clear_of_macros {x y} {
    foreach pass {1 2} {
        foreach inst [$::block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            lassign [inst_box $inst] left bottom right top
            set left   [expr {$left - $::macro_halo}]
            set right  [expr {$right + $::macro_halo}]
            set bottom [expr {$bottom - $::macro_halo}]
            set top    [expr {$top + $::macro_halo}]
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                set x [expr {($x - $left < $right - $x && $left > $::core_left + 5.0) ? $left : $right}]
            }
        }
    }
    return [list $x $y]
}

proc add_scan_branch {port name} {
    set mux [root_mux_of $port]
    set input {}
    foreach iterm [$mux getITerms] {
        if {[$iterm getNet] eq $::scan_net} {
            set input $iterm
        }
    }
    if {$input eq ""} {
        error "clock: clk_scan does not reach the $port multiplexer"
    }
    lassign [$mux getLocation] mux_x mux_y
    set mux_x [ord::dbu_to_microns $mux_x]
    set mux_y [ord::dbu_to_microns $mux_y]
    set length [expr {abs($mux_x - $::scan_x) + abs($mux_y - $::scan_y)}]
    set count [expr {int(ceil($length / $::scan_segment_um))}]
    set net $::scan_net
    for {set index 0} {$index <= $count} {incr index} {
        set distance [expr {min($length - 10.0, max(10.0, $length * $index / $count))}]
        lassign [clear_of_macros {*}[along_path $::scan_x $::scan_y $mux_x $mux_y $distance]] x y
        lassign [add_buffer clock_scan_${name}_$index $::trunk_buffer $x $y $net] cell net
    }
    join_pin $input $net
    return $input
}

set scan_inputs [dict create core [add_scan_branch clk_core core] smp [add_scan_branch clk_smp smp]]

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# Only the listed nets get a tree, so the trunk stays as built. The kit's
# fanout limit of 8 binds the clock pins too, hence the cluster size.
set smp_net [[[root_mux_of clk_smp] findITerm X] getNet]
set tree_nets [list [$smp_net getName]]
foreach net [concat {*}[dict values $leaf_nets]] {
    lappend tree_nets [$net getName]
}
foreach gate $leaf_gates {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}

# The tree builder moves a root driver to the middle of its sinks, which
# left the weak gate cell driving up to 0.9 mm of wire, so the trunk and the
# strong buffers are legalized and fixed first.
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# The tree builder balances the macro and register parts of a tree only
# where the clock's path starts on the net that it was given. Each tree root
# gets a clock of its own for the build, and these are deleted afterwards.
set core_period [get_property [get_clocks clk_core] period]
set smp_period  [get_property [get_clocks clk_smp] period]
foreach net [concat {*}[dict values $leaf_nets]] {
    create_clock -name [$net getName] -period $core_period [get_pins [[[$net getFirstOutput] getInst] getName]/X]
}
create_clock -name clk_smp_tree -period $smp_period [get_pins [[root_mux_of clk_smp] getName]/X]
set index 0
foreach gate $leaf_gates {
    create_clock -name clock_leaf_gate_[incr index] -period $core_period [get_pins [string map {\\ {}} [$gate getName]]/GCLK]
}

set_dont_use $repair_dont_use_cells
clock_tree_synthesis -clk_nets $tree_nets \
    -root_buf $leaf_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size $tree_cluster_size \
    -sink_clustering_max_diameter $tree_cluster_um \
    -distance_between_buffers $tree_buffer_um -apply_ndr none -repair_clock_nets
delete_clock [get_clocks {clock_leaf_* clk_smp_tree}]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Leaf gates
# ----------------------------------------------------------------------------

# Output nets of the buffers of a region's tree, with the depth of each
proc tree_levels {net depth} {
    set found [list [list $net $depth]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm Y]
        }
        if {[$output getNet] ne "NULL"} {
            lappend found {*}[tree_levels [$output getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}

proc input_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_arrival {net} {
    set driver [$net getFirstOutput]
    set name [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    return [clock_arrival [sta::find_pin $name] max]
}

proc gate_pin {gate name} {
    return [sta::find_pin [string map {\\ {}} [$gate getName]]/$name]
}

proc gate_flops {gate} {
    return [tree_sinks [[$gate findITerm GCLK] getNet]]
}

proc latest_of {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival $pin max}]]
}

# Nets that a region's leaf gates may hang from: its tree nets and, in a
# gated region, the regional gate's own output. In run fx-1 the delay
# line's gate (624 flops), 580 um from the equalizer's gate, hung from a
# leaf root and ended last but for the tap channel (2.612 ns), with no
# earlier net to move to. The regional gate is a weak cell, so its output
# takes one leaf gate at most: in run fx-2 seven timing gates hung there,
# and the whole timing region ended 0.6 ns later.
proc hang_nets {region {hung ""}} {
    set found {}
    if {$region ne "ungated"} {
        set source [dict get $::pad_sources $region]
        if {$source eq $hung || [input_loads $source] <= [llength [dict get $::leaf_nets $region]]} {
            lappend found [list $source -1]
        }
    }
    foreach root [dict get $::leaf_nets $region] {
        lappend found {*}[tree_levels $root 0]
    }
    return $found
}

# A gate's wire at 0.15 ns a millimetre, its figure on Metal4 and Metal5
# from a strong buffer, and beyond feeder_um the feeder that the gate will
# get (see below) on top
set leaf_wire_ns_per_um 0.00015
set feeder_um           300.0
set feeder_ns           0.08
proc hang_delay {distance} {
    return [expr {$::leaf_wire_ns_per_um * $distance + ($distance > $::feeder_um ? $::feeder_ns : 0.0)}]
}

# Each gate is first hung from its region's leaf root, which gives the
# delay from its clock pin to its latest flop.
set leaf_delay [dict create]
dict for {gate region} $leaf_region {
    [$gate findITerm CLK] connect [lindex [dict get $leaf_nets $region] 0]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {gate region} $leaf_region {
    set start [clock_arrival [gate_pin $gate CLK] max]
    dict set leaf_delay $gate [expr {[latest_of [gate_flops $gate]] - $start}]
    [$gate findITerm CLK] disconnect
}

# Latest ungated leaf of each region, the gates' target
set leaf_target [dict create]
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach region [lsort -unique [dict values $leaf_region]] {
    set pins {}
    foreach root [dict get $leaf_nets $region] {
        lappend pins {*}[tree_sinks $root]
    }
    dict set leaf_target $region [latest_of $pins]
}

# A gate takes the tree net, with room under the fanout limit, whose
# arrival plus the gate's own wire comes nearest to what the gate's delay
# leaves. The wire breaks ties in favour of short wires.
set leaf_tie_ns_per_um  0.0001
set leaf_order [lsort -real -index 0 [lmap {gate region} $leaf_region {
    list [expr {[dict get $leaf_target $region] - [dict get $leaf_delay $gate]}] $gate $region
}]]
foreach entry $leaf_order {
    lassign $entry wanted gate region
    lassign [$gate getLocation] gate_x gate_y
    set best {}
    foreach entry [hang_nets $region] {
        lassign $entry net depth
        if {[input_loads $net] >= 8} {
            continue
        }
        set arrival [driver_arrival $net]
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set distance [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
        set reached [expr {$arrival + [hang_delay $distance]}]
        set cost [expr {abs($reached - $wanted) + $leaf_tie_ns_per_um * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $arrival $distance $depth]
        }
    }
    if {$best eq ""} {
        error "clock: no tree net of $region has room for [$gate getName]"
    }
    lassign $best cost net arrival distance depth
    [$gate findITerm CLK] connect $net
    puts [format "clock: leaf gate %-50s %-10s depth %d, net %.3f ns for %.3f ns, %4.0f um, gate delay %.3f ns" \
        [$gate getName] $region $depth $arrival $wanted $distance [dict get $leaf_delay $gate]]
}

# ----------------------------------------------------------------------------
# Fanout limit
# ----------------------------------------------------------------------------

# The tree builder can leave more than eight loads on the top buffer of a
# tree. Such a buffer gets a twin of its own size on the same input, beside
# it, which takes the eastern half of its loads.
set clock_fanout_limit 8
set twins 0
for {set round 1} {$round <= 4} {incr round} {
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [inst_box [$iterm getInst]] x
                lappend loads [list $x $iterm]
            }
        }
        if {[llength $loads] <= $clock_fanout_limit} {
            continue
        }
        set inst [$driver getInst]
        lassign [inst_box $inst] x y
        lassign [add_buffer clock_twin_[incr twins] [[$inst getMaster] getName] $x $y [[$inst findITerm A] getNet]] cell twin_net
        set loads [lsort -real -index 0 $loads]
        foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
            join_pin [lindex $load 1] $twin_net
        }
        incr split
    }
    if {$split == 0} {
        break
    }
}
puts "clock: $twins buffers split for the fanout limit"

# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------

# Earliest and latest leaf of a region, and the arrival at its gate
proc region_arrivals {region} {
    sta::worst_slack_cmd max
    set times {}
    foreach net [dict get $::leaf_nets $region] {
        foreach pin [tree_sinks $net] {
            lappend times [clock_arrival $pin max]
        }
    }
    set entry [clock_arrival [sta::find_pin [dict get $::entry_pins $region]] max]
    return [list $entry [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc measure_regions {} {
    foreach region [dict keys $::leaf_nets] {
        lassign [region_arrivals $region] entry earliest latest
        dict set ::latest $region $latest
        dict set ::earliest $region $earliest
        puts [format "clock: %-10s gate %.3f ns, leaves %.3f to %.3f ns" $region $entry $earliest $latest]
    }
}

# A buffer right after the gate, which takes over all the gate's loads
proc add_pad {region} {
    set source [dict get $::pad_sources $region]
    set loads [lmap iterm [$source getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    lassign [inst_box [[lindex $loads 0] getInst]] x y
    dict incr ::pad_counts $region
    set name clock_pad_${region}_[dict get $::pad_counts $region]
    lassign [add_buffer $name $::pad_buffer [expr {$x - 4.0 * [dict get $::pad_counts $region]}] $y $source] cell net
    foreach iterm $loads {
        join_pin $iterm $net
    }
}

# Leaf wires detour round the macros, which the placed estimate does not
# see, and global routing made the capture region's tree 0.3 ns slower than
# the others. The trees are therefore measured and padded on global routes,
# with the settings of the routing stage.
set_routing_layers -signal [join $signal_layers -] -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_correlated_clock_layers
# These routes serve the padding's estimate only, so a few overflows are
# allowed here. The routing stage's own global route must end without any.
detailed_placement
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $build_dir/reports/6_cts_congestion.rpt
estimate_parasitics -global_routing

# Leaf gates hung again on global routes

# The first hang works on placement estimates, which read the upper tree
# nets earlier and the gated subtrees shorter than global routes do. In run
# trial-1 the configuration and timing gates so ended up to 0.43 ns after
# their region's last regional leaf, and the region's padding then carried
# them past the block's deepest leaf (2.900 ns). A gate whose latest flop
# ends later than its region's last regional leaf is moved, with its delay
# measured here, to the tree net that lets it end nearest to that leaf
# without passing it. Each move is made at once, so that the next gate
# sees the load that it left on its net.
proc regional_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            continue
        }
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[regional_sinks [$output getNet]]
                }
            }
            continue
        }
        lappend sinks [sta::find_pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
    return $sinks
}

set rehang_tolerance_ns 0.0
for {set round 1} {$round <= 3} {incr round} {
    sta::worst_slack_cmd max
    set regional_latest [dict create]
    foreach region [lsort -unique [dict values $leaf_region]] {
        set pins {}
        foreach root [dict get $leaf_nets $region] {
            lappend pins {*}[regional_sinks $root]
        }
        dict set regional_latest $region [latest_of $pins]
    }
    set moves 0
    global_route -start_incremental
    dict for {gate region} $leaf_region {
        set start [clock_arrival [gate_pin $gate CLK] max]
        set end   [latest_of [gate_flops $gate]]
        set limit [dict get $regional_latest $region]
        if {$end <= $limit + $rehang_tolerance_ns} {
            continue
        }
        set wanted [expr {$limit - ($end - $start)}]
        set hang_net [[$gate findITerm CLK] getNet]
        lassign [$gate getLocation] gate_x gate_y
        set best {}
        foreach entry [hang_nets $region $hang_net] {
            lassign $entry net depth
            if {$net ne $hang_net && [input_loads $net] >= 8} {
                continue
            }
            lassign [[[$net getFirstOutput] getInst] getLocation] x y
            set distance [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
            set reached [expr {[driver_arrival $net] + [hang_delay $distance]}]
            set late [expr {$reached > $wanted}]
            set cost [expr {$late ? 1000.0 + $reached : $wanted - $reached + $leaf_tie_ns_per_um * $distance}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $net $reached]
            }
        }
        lassign $best cost net reached
        if {$net ne $hang_net} {
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $net
            incr moves
            puts [format "clock: round %d, leaf gate %-50s ends %.3f ns against %.3f ns, moved to %s (%.3f ns for %.3f ns)" \
                $round [$gate getName] $end $limit [$net getName] $reached $wanted]
        }
    }
    global_route -end_incremental
    if {!$moves} {
        break
    }
    estimate_parasitics -global_routing
}

# A gate farther than feeder_um from its tree net's driver takes its clock
# through a buffer beside that driver, which keeps the gate's wire off the
# tree net that every other leaf below it waits for. In run trial-5 seven
# gates with wires of up to 1.1 mm hung on the equalizer's east root net,
# whose buffer then took 0.37 ns to reach the next level of its tree.
set feeder_buffer sg13g2_buf_8
set feeders       0
global_route -start_incremental
dict for {gate region} $leaf_region {
    set net [[$gate findITerm CLK] getNet]
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
    if {[ord::dbu_to_microns [expr {abs($gate_x - $driver_x) + abs($gate_y - $driver_y)}]] <= $feeder_um} {
        continue
    }
    lassign [add_buffer clock_feeder_[incr feeders] $feeder_buffer \
        [expr {[ord::dbu_to_microns $driver_x] + 4.0}] [ord::dbu_to_microns $driver_y] $net] cell out
    join_pin [$gate findITerm CLK] $out
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "clock: $feeders leaf gates fed through a buffer beside their tree net's driver"

# Leaf nets: the clock nets of the trees that reach a register or macro
proc leaf_level_nets {net} {
    set found {}
    set direct 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[leaf_level_nets [$output getNet]]
                }
            }
        } else {
            set direct 1
        }
    }
    if {$direct} {
        lappend found $net
    }
    return $found
}

# A pad at the centre of a leaf net's register and macro clock pins (or of
# the given ones), which takes them over. Buffers of the tree on the same
# net stay where they are, so that the subtree below them keeps its arrival.
proc add_leaf_pad {net {loads {}}} {
    if {![llength $loads]} {
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[regexp {^sg13g2_(buf|inv|slgcp)_} [[[$iterm getInst] getMaster] getName]]} continue
            set iterm
        }]
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "clock: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend xs [ord::dbu_to_microns $x]
        lappend ys [ord::dbu_to_microns $y]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set name clock_leaf_pad_[incr ::leaf_pad_count]
    lassign [add_buffer $name $::leaf_pad_buffer $x $y $net] cell out
    foreach iterm $loads {
        join_pin $iterm $out
    }
    return $out
}

set leaf_pad_count 0

# A leaf net's register and macro clock pins in groups that each lie within
# leaf_pad_cluster_um of their first pin, each group with a pad of its own.
# In run trial-89 one pad at the centre of a capture leaf net's seven
# registers, which lay 730 um apart, drove 503 um of wire to the farthest
# (u_capture_read.first_bank_delay[2]); that register ended 0.47 ns after
# every other of its region, at 3.419 ns.
set leaf_pad_cluster_um 100.0
proc add_leaf_pads {net} {
    set loads [lsort -real -index 0 [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^sg13g2_(buf|inv|slgcp)_} [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm
    }]]
    while {[llength $loads]} {
        lassign [lindex $loads 0] seed_x seed_y
        set group {}
        set rest {}
        foreach load $loads {
            lassign $load x y iterm
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $::leaf_pad_cluster_um} {
                lappend group $iterm
            } else {
                lappend rest $load
            }
        }
        add_leaf_pad $net $group
        set loads $rest
    }
}

# The tree builder can hang a register on an upper tree net, beside the
# buffers of the next level, far from that net's driver. In run close-4 the
# flop core_alive sat 780 um from its sg13g2_buf_16 and took the clock at
# 161 ps of slew at the typical corner, against sign-off's 150 ps. Each such
# register or macro farther than far_sink_um from the driver gets a pad of
# its own beside it first.
#
# Only a buffer that drives a net makes the net an upper one. The tree
# builder's dummy loads (clkload*, an inverter with no output net) sit on
# leaf nets: in run close-5 one of them made a classifier leaf net count as
# upper, its register 294 um from the leaf buffer got a pad, and that pad's
# register was the latest sink of the block (2.631 ns extracted, against the
# target of 2.6 ns).
proc drives_net {inst} {
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# A far register first moves to the nearest leaf net of its region whose
# buffer lies within far_sink_um and has room under the fanout limit. In
# run trial-4 the equalizer's latest leaf was such a register, 281 um from
# its leaf buffer, whose pad of sg13g2_buf_4 took 0.42 ns from the buffer's
# pin to the register's. A pad is left for a register with no such net.
# The leaf gate above a clock net, or none for a regional net. A register
# only ever moves to a net below the same gate: in runs trial-6 to trial-19
# the move took no account of gates, and the clock report found two flops
# clocked off their leaf gate.
proc gate_above {net} {
    for {set step 0} {$step < 64} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            return [expr {[string match u_gate_* [$inst getName]] ? "" : [$inst getName]}]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    error "clock: no root above [$net getName]"
}

proc nearest_leaf_net {roots iterm away} {
    lassign [$iterm getAvgXY] found x y
    set gate [gate_above $away]
    set best {}
    foreach root $roots {
        foreach net [leaf_level_nets $root] {
            if {$net eq $away || [input_loads $net] >= 8 || [gate_above $net] ne $gate} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
            if {$distance <= $::far_sink_um && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $net]
            }
        }
    }
    return [lindex $best 1]
}

# Where every leaf net near a far register is full, the nearest leaf
# buffer gets a twin of its own size on the same input net, beside it, for
# that register alone, if the input net has room. In run trial-10 the
# equalizer's latest regional leaf was a far register whose pad took
# 0.43 ns from its leaf buffer's pin, where its neighbours took 0.15 ns.
proc leaf_twin {roots iterm away} {
    lassign [$iterm getAvgXY] found x y
    set gate [gate_above $away]
    set best {}
    foreach root $roots {
        foreach net [leaf_level_nets $root] {
            if {[gate_above $net] ne $gate} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set input [[[$driver getInst] findITerm A] getNet]
            if {$input eq "NULL" || [input_loads $input] >= 8} {
                continue
            }
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
            if {$distance <= $::far_sink_um && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance [$driver getInst] $input]
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best distance inst input
    lassign [inst_box $inst] left bottom
    lassign [add_buffer clock_twin_[incr ::twins] [[$inst getMaster] getName] $left $bottom $input] cell net
    return $net
}

set far_pads  0
set far_moves 0
global_route -start_incremental
dict for {region roots} $leaf_nets {
    foreach root $roots {
        foreach net [leaf_level_nets $root] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            lassign [$driver getAvgXY] found driver_x driver_y
            set buffers 0
            set far {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[regexp {^sg13g2_(buf|inv|slgcp)_} [[[$iterm getInst] getMaster] getName]]} {
                    if {[drives_net [$iterm getInst]]} {
                        incr buffers
                    }
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $far_sink_um} {
                    lappend far $iterm
                }
            }
            if {!$buffers} {
                continue
            }
            foreach iterm $far {
                set nearest [nearest_leaf_net $roots $iterm $net]
                if {$nearest eq ""} {
                    set nearest [leaf_twin $roots $iterm $net]
                }
                if {$nearest ne ""} {
                    join_pin $iterm $nearest
                    incr far_moves
                } else {
                    add_leaf_pad $net [list $iterm]
                    incr far_pads
                }
            }
        }
    }
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "clock: $far_moves registers far out on upper tree nets moved to a nearer leaf net, $far_pads padded"

# The pads for far registers come before the deepest leaf is measured. In
# run trial-3 the equalizer's latest leaf was such a register, and the
# other regions were padded to its 2.878 ns, which its pad then cut to
# 2.786 ns, so that they ended up to 0.16 ns after it.
set latest     [dict create]
set earliest   [dict create]
set pad_counts [dict create]
measure_regions
set target [tcl::mathfunc::max {*}[dict values $latest]]
set floor  [expr {$target - $skew_window_ns}]
puts [format "clock: deepest leaf %.3f ns, window from %.3f ns" $target $floor]

# Every leaf is brought into a window below the deepest leaf, without
# moving that leaf. Run close-2 padded each region until its latest leaf met
# the deepest one; the capture region's leaves near its banks read 0.38 ns
# later on global routes than once extracted, so the other regions were
# padded too far and the capture region's early leaves stayed early (skew
# 0.665 ns, insertion 2.631 ns, extracted). Here a whole region is padded
# after its gate while its earliest leaf lies below the window and the pad
# keeps its latest leaf inside it; then each leaf net whose earliest sink
# still lies below the window gets its own pad, one a round. The first pad
# adds little, because it also unloads the gate cell, so the step is
# measured again after each one.
# A region's pads stop region_pad_margin_ns short of the deepest leaf, and
# its leaf pads do the rest, since the trial's own global routes read the
# capture region's far registers up to 0.10 ns later than the tree step's
# (runs trial-9 and trial-10).
set region_pad_margin_ns 0.05
set pad_step [dict create]
foreach region [dict keys $leaf_nets] {
    dict set pad_step $region $pad_step_ns
}
for {set round 1} {1} {incr round} {
    set padded {}
    global_route -start_incremental
    foreach region [dict keys $leaf_nets] {
        set step [dict get $pad_step $region]
        if {$floor - [dict get $earliest $region] > $step / 2 &&
            [dict get $latest $region] + $step <= $target - $region_pad_margin_ns} {
            add_pad $region
            lappend padded $region
        }
    }
    global_route -end_incremental
    if {![llength $padded]} {
        break
    }
    if {$round > 30} {
        error "clock: padding has not converged after 30 rounds"
    }
    set before $latest
    estimate_parasitics -global_routing
    measure_regions
    foreach region $padded {
        dict set pad_step $region [expr {max(0.01, [dict get $latest $region] - [dict get $before $region])}]
    }
}
dict for {region count} $pad_counts {
    puts [format "clock: %-10s %d pads" $region $count]
}

for {set round 1} {1} {incr round} {
    sta::worst_slack_cmd max
    set short {}
    dict for {region roots} $leaf_nets {
        foreach root $roots {
            foreach net [leaf_level_nets $root] {
                set times {}
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} continue
                    lappend times [clock_arrival [sta::find_pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]] max]
                }
                if {[tcl::mathfunc::min {*}$times] < $floor - $leaf_pad_step_ns / 2} {
                    lappend short $net
                }
            }
        }
    }
    puts [format "clock: round %d, %d leaf nets below the window" $round [llength $short]]
    if {![llength $short]} {
        break
    }
    if {$round > 12} {
        error "clock: leaf padding has not converged after 12 rounds"
    }
    global_route -start_incremental
    foreach net $short {
        add_leaf_pads $net
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
puts "clock: $leaf_pad_count leaf pads"
measure_regions

# ----------------------------------------------------------------------------
# clk_scan matching
# ----------------------------------------------------------------------------

# Mean clk_scan arrival over a list of clock pins, in ns
proc scan_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set found {}
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp { clk_scan \^ \(clock prop\)} [$path tag]]} {
                lappend found [$path arrival]
            }
        }
        $paths finish
        if {![llength $found]} {
            error "clock: no clk_scan arrival at [get_full_name $pin]"
        }
        set total [expr {$total + [tcl::mathfunc::max {*}$found] * 1e9}]
    }
    return [expr {$total / [llength $pins]}]
}

set core_leaves {}
foreach net [concat {*}[dict values $leaf_nets]] {
    lappend core_leaves {*}[tree_sinks $net]
}
set smp_leaves [tree_sinks $smp_net]

# Shift mode is taken by case analysis for the measurement alone.
proc scan_offset {} {
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
    sta::worst_slack_cmd max
    set core [scan_mean $::core_leaves]
    set smp  [scan_mean $::smp_leaves]
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    puts [format "clock: shift mode, clk_core leaves %.3f ns, clk_smp leaves %.3f ns" $core $smp]
    return [expr {$core - $smp}]
}

detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
set offset [scan_offset]
set scan_step 0.3
set scan_pads 0
while {abs($offset) > $scan_step / 2} {
    if {[incr scan_pads] > 30} {
        error "clock: clk_scan branches not matched after 30 pads"
    }
    set input [dict get $scan_inputs [expr {$offset > 0 ? "smp" : "core"}]]
    lassign [inst_box [$input getInst]] x y
    global_route -start_incremental
    lassign [add_buffer clock_scan_pad_$scan_pads $scan_pad_cell [expr {$x + 5.0}] $y [$input getNet]] cell net
    join_pin $input $net
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set before $offset
    set offset [scan_offset]
    set scan_step [expr {max(0.05, abs($before - $offset))}]
}
puts [format "clock: clk_scan branches matched to %.3f ns with %d pads" $offset $scan_pads]

# The placement estimates of the stages that follow take the kit's figures
set_wire_parasitics
set_wire_rc -clock -layers {Metal4 Metal5}
