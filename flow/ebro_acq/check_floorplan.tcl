# ============================================================================
# check_floorplan.tcl    Placed block against the floorplan and scan plan
# ============================================================================

source flow/lib/open.tcl
read_db $::env(CHECK_DB)

set block    [ord::get_db_block]
set failures 0

proc verdict {name state text} {
    puts [format "%-6s %-22s %s" $state $name $text]
    if {$state eq "FAIL"} {
        incr ::failures
    }
}

proc findings {name found text} {
    verdict $name [expr {[llength $found] ? "FAIL" : "PASS"}] "[llength $found] $text"
    foreach line [lrange $found 0 19] {
        puts "       $line"
    }
}

proc near {a b} {
    return [expr {abs($a - $b) <= 2.0}]
}

lassign [core_box] core_left core_bottom core_right core_top
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top   [ord::dbu_to_microns [$die yMax]]

# ----------------------------------------------------------------------------
# Plan figures
# ----------------------------------------------------------------------------

# The outline was fixed at the first RTL freeze from 53%. The second freeze
# starts at 54.7% on that outline (specification section 8.1), and release
# 2.0's RTL, whose gated flops lose their hold multiplexers, at 53.9%.
set plan_utilization 0.53
set frozen_utilization 0.539
set frozen_core {2310.72 1443.96}
set plan_aspect      1.6
set plan_halo        20.0
set plan_channels    {capture 120.0 tap 80.0 north_strip 40.0}
set plan_top_layer   Metal5
set plan_trunk_reach 1900.0
set plan_root_reach  50.0
set plan_spare_grid     {11 7}
set plan_spare_clusters 62
set plan_spare_move     50.0
set plan_spare_width    40.0
set plan_tie_fanout     8

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

set found {}
if {$core_utilization != $plan_utilization || $aspect_ratio != $plan_aspect} {
    lappend found "flow settings give utilization $core_utilization and aspect $aspect_ratio"
}
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
if {abs($core_width / $core_height - $plan_aspect) > 0.02} {
    lappend found [format "core aspect %.3f" [expr {$core_width / $core_height}]]
}
set start_area [odb::dbDoubleProperty_find $block start_cell_area]
if {$start_area eq "NULL"} {
    lappend found "the database holds no starting cell area"
} else {
    set macro_area 0.0
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set placed_area [expr {$placed_area + $area}]
        }
    }
    set start [expr {([$start_area getValue] + $macro_area) / ($core_width * $core_height)}]
    set placed [expr {($placed_area + $macro_area) / ($core_width * $core_height)}]
    puts [format "       starting utilization %.1f%%, placed %.1f%%, core %.1f x %.1f um" \
        [expr {100 * $start}] [expr {100 * $placed}] $core_width $core_height]
    if {abs($start - $frozen_utilization) > 0.005} {
        lappend found [format "starting utilization %.1f%%, not %.1f%%" [expr {100 * $start}] [expr {100 * $frozen_utilization}]]
    }
}
if {abs($core_width - [lindex $frozen_core 0]) > 0.01 || abs($core_height - [lindex $frozen_core 1]) > 0.01} {
    lappend found [format "core %.2f x %.2f um, not the fixed %.2f x %.2f um" $core_width $core_height {*}$frozen_core]
}
findings utilization $found "departures from the fixed outline and the frozen RTL's utilization"

# ----------------------------------------------------------------------------
# Macro sites and orientation
# ----------------------------------------------------------------------------

set capture   [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set taps      [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set results   [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
set histogram [macros_of RM_IHPSG13_2P_256x16_c2_bm_bist]
set counters  [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist]

set found {}
proc expect_orient {inst orientation} {
    if {[$inst getOrient] ne $orientation} {
        uplevel 1 [list lappend found "[$inst getName] is [$inst getOrient], not $orientation"]
    }
}
if {[llength $capture] != 4 || [llength $taps] != 2 || [llength $results] != 1 ||
    [llength $histogram] != 1 || [llength $counters] != 1} {
    lappend found "macro count differs from the plan"
} else {
    foreach inst $capture orientation {R0 MX R0 MX} {
        expect_orient $inst $orientation
        if {![near [lindex [inst_box $inst] 0] $core_left]} {
            lappend found "[$inst getName] is not in the west column"
        }
    }
    lassign [lmap inst $capture {inst_box $inst}] bank_0 bank_1 bank_2 bank_3
    if {![near [lindex $bank_0 3] [expr {$core_top - [dict get $plan_channels north_strip]}]]} {
        lappend found "capture bank 0 is not below the north row strip"
    }
    if {![near [expr {[lindex $bank_0 1] - [lindex $bank_1 3]}] [dict get $plan_channels capture]] ||
        ![near [expr {[lindex $bank_2 1] - [lindex $bank_3 3]}] [dict get $plan_channels capture]]} {
        lappend found "capture channels differ from the plan"
    }
    if {![near [lindex $bank_3 1] $core_bottom]} {
        lappend found "capture bank 3 is not on the south edge"
    }

    expect_orient $results R0
    set results_box [inst_box $results]
    if {![near [lindex $results_box 3] $core_top] || [lindex $results_box 0] < [lindex $bank_0 2]} {
        lappend found "results memory is not on the north edge east of the capture column"
    }

    expect_orient [lindex $taps 0] R0
    expect_orient [lindex $taps 1] MX
    lassign [lmap inst $taps {inst_box $inst}] tap_0 tap_1
    if {![near [lindex $tap_0 3] $core_top] || ![near [lindex $tap_0 2] $core_right] || ![near [lindex $tap_1 2] $core_right]} {
        lappend found "tap banks are not at the northeast corner"
    }
    if {![near [expr {[lindex $tap_0 1] - [lindex $tap_1 3]}] [dict get $plan_channels tap]]} {
        lappend found "tap channel differs from the plan"
    }

    foreach inst [concat $histogram $counters] {
        expect_orient $inst MX
        set box [inst_box $inst]
        if {![near [lindex $box 1] $core_bottom] || [lindex $box 0] < [lindex $bank_3 2]} {
            lappend found "[$inst getName] is not on the south edge east of the capture column"
        }
    }
}
findings macros $found "departures from the macro sites"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set found {}
if {$macro_halo != $plan_halo} {
    lappend found "flow setting gives a halo of $macro_halo um"
}
set zones {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [inst_box $inst] left bottom right top
        lappend zones [list [$inst getName] [expr {$left - $plan_halo}] [expr {$bottom - $plan_halo}] \
                           [expr {$right + $plan_halo}] [expr {$top + $plan_halo}]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [inst_box $inst] left bottom right top
    foreach zone $zones {
        lassign $zone name zone_left zone_bottom zone_right zone_top
        if {$left < $zone_right - 0.01 && $right > $zone_left + 0.01 && $bottom < $zone_top - 0.01 && $top > $zone_bottom + 0.01} {
            lappend found "[$inst getName] inside the halo of $name"
            break
        }
    }
}
findings keep_outs $found "cells inside a macro halo of $plan_halo um"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set found {}
set west_low   [lindex [inst_box [lindex $capture 2]] 3]
set west_high  [lindex [inst_box [lindex $capture 1]] 1]
set south_from [lindex [inst_box $counters] 2]
set east_low   [lindex [inst_box [lindex $taps 1]] 3]
set east_high  [lindex [inst_box [lindex $taps 0]] 1]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend found "$name has no pin"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend found "$name is on $layer"
    }
    if {$name eq "clk_core"} {
        set side [expr {$y > $die_top - 1.0 && $x < $core_left + 100.0}]
        set where "at the northwest corner"
    } elseif {[string match smp_* $name] || $name in {clk_smp rst_smp_n}} {
        set side [expr {$x < 1.0 && $y > $west_low && $y < $west_high}]
        set where "on the west edge between the capture pairs"
    } elseif {[string match seed_* $name]} {
        set side [expr {$x > $die_right - 1.0 && $y > $east_low && $y < $east_high}]
        set where "on the east edge at the tap channel"
    } elseif {[string match cfg_* $name] || [string match scan_* $name] || $name in {clk_scan rst_core_n}} {
        set side [expr {$y < 1.0 && $x > $south_from}]
        set where "on the south edge east of the sync counters"
    } else {
        set side 0
        set where "in the plan"
    }
    if {!$side} {
        lappend found [format "%s at (%.1f, %.1f) is not %s" $name $x $y $where]
    }
}
findings pins $found "pins off their planned side"

# ----------------------------------------------------------------------------
# Clock roots and regional gates
# ----------------------------------------------------------------------------

set found {}
set gates 0
foreach inst [clock_cells] {
    lassign [inst_box $inst] left bottom right top
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    if {![$inst isPlaced]} {
        lappend found "[$inst getName] is not placed"
    } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        incr gates
        lassign [pin_center clk_core] pin_x pin_y
        set reach [expr {abs($left - $pin_x) + abs($bottom - $pin_y)}]
        if {[string match *gate_equalizer* [$inst getName]] && $reach > $plan_trunk_reach} {
            lappend found [format "%s is %.0f um from clk_core" [$inst getName] $reach]
        }
    } else {
        set port [expr {$inst eq [root_mux_of clk_core] ? "clk_core" : "clk_smp"}]
        lassign [pin_center $port] pin_x pin_y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $plan_root_reach} {
            lappend found "[$inst getName] is not next to $port"
        }
    }
}
if {$gates != 5} {
    lappend found "$gates regional gates, not five"
}
findings clock_sites $found "departures from the root and gate sites"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        lappend scan_flops $inst
    } elseif {[string match sg13g2_df* $master] && ![string match spare* [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
findings scan_flops $plain "flops without scan, of [expr {[llength $plain] + [llength $scan_flops]}]"

# Chains are traced back from each scan_out through the SCD pins to their
# own scan_in, and clocks and scan enables back to their ports, each through
# the buffers, inverters and delay cells that repair may insert.
proc drivers_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    return $drivers
}

proc passes_through {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*} {
        if {[string match $pattern $master]} {
            return [[$inst findITerm A] getNet]
        }
    }
    return NULL
}

# Port behind a net as {port inversions}, through the regional gates and
# the root multiplexer's functional input as well, or {"" place} where the
# path stops. Nets already traced are kept.
proc source_port {net} {
    if {[info exists ::sources($net)]} {
        return $::sources($net)
    }
    set ::sources($net) [list "" "a loop at [$net getName]"]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [set ::sources($net) [list [$bterm getName] 0]]
        }
    }
    set drivers [drivers_of $net]
    if {[llength $drivers] != 1} {
        return [set ::sources($net) [list "" "[llength $drivers] drivers on [$net getName]"]]
    }
    set inst [lindex $drivers 0]
    set master [[$inst getMaster] getName]
    switch -glob $master {
        sg13g2_slgcp_* { set next [[$inst findITerm CLK] getNet] }
        sg13g2_mux2_*  { set next [[$inst findITerm A0] getNet] }
        default        { set next [passes_through $inst] }
    }
    if {$next eq "NULL"} {
        return [set ::sources($net) [list "" "[$inst getName] ($master)"]]
    }
    lassign [source_port $next] port inversions
    if {$port ne "" && [string match sg13g2_inv_* $master]} {
        incr inversions
    }
    return [set ::sources($net) [list $port $inversions]]
}

proc pin_source {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return [list "" "an open pin"]
    }
    return [source_port $net]
}

# A reset pin left open or tied, directly or through buffers, is no reset
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    while {$net ne "NULL"} {
        set drivers [drivers_of $net]
        if {[llength [$net getBTerms]] || [llength $drivers] > 1} {
            return 1
        }
        if {![llength $drivers]} {
            return 0
        }
        set driver [lindex $drivers 0]
        if {[[$driver getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
            return 0
        }
        set net [passes_through $driver]
        if {$net eq "NULL"} {
            return 1
        }
    }
    return 0
}

# Scan enables and clock trees

set found_enable {}
set open_enables 0
set found_clock {}
set tree_count [dict create clk_core 0 clk_smp 0]
set first_stages {}
foreach inst $scan_flops {
    lassign [pin_source $inst SCE] port inversions
    if {$inversions eq "an open pin"} {
        incr open_enables
    }
    if {$port eq ""} {
        lappend found_enable "[$inst getName] has SCE from $inversions"
    } elseif {$port ne "scan_en" || $inversions % 2} {
        lappend found_enable "[$inst getName] has SCE from $port with $inversions inversions"
    }
    lassign [pin_source $inst CLK] port where
    if {![dict exists $tree_count $port]} {
        lappend found_clock "[$inst getName] is clocked from [expr {$port eq "" ? $where : $port}]"
        set port ""
    } else {
        dict incr tree_count $port
    }
    set tree($inst) $port
    if {[string match {*.stage1*} [$inst getName]]} {
        lappend first_stages $inst
    }
}
findings scan_enable $found_enable "scan flops without scan_en on SCE"

# Chain trace

set core_chains [expr {$scan_chains - 1}]
set found_break {}
set chain_flops [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops {}
    set cells 0
    set inversions 0
    set broken ""
    set start [$block findBTerm scan_in\[$chain\]]
    set end   [$block findBTerm scan_out\[$chain\]]
    if {$start eq "NULL" || $end eq "NULL" || [$end getNet] eq "NULL"} {
        set broken "has no scan_in\[$chain\] or scan_out\[$chain\] port"
        set net NULL
    } else {
        set net [$end getNet]
    }
    array unset seen
    while {$broken eq "" && [$start getNet] ne $net} {
        set drivers [drivers_of $net]
        if {[llength $drivers] != 1} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            set broken "at [$net getName], with [llength $drivers] drivers and ports {$ports}"
            break
        }
        set inst [lindex $drivers 0]
        set master [[$inst getMaster] getName]
        if {[info exists seen($inst)]} {
            set broken "in a loop through [$inst getName]"
            break
        }
        set seen($inst) 1
        if {[string match sg13g2_sdf* $master]} {
            set flops [linsert $flops 0 $inst]
            set net [[$inst findITerm SCD] getNet]
        } else {
            set net [passes_through $inst]
            if {$net eq "NULL"} {
                set broken "at [$inst getName] ($master)"
                break
            }
            incr cells
            if {[string match sg13g2_inv_* $master]} {
                incr inversions
            }
        }
        if {$net eq "NULL"} {
            set broken "at the open SCD pin of [$inst getName]"
        }
    }
    if {$broken ne ""} {
        lappend found_break "chain $chain breaks $broken, [llength $flops] flops before scan_out\[$chain\]"
        continue
    }
    dict set chain_flops $chain $flops
    if {![llength $flops]} {
        lappend found_break "chain $chain holds no flop"
        continue
    }
    puts [format "       chain %d  %-8s %4d flops  %2d cells  %d inverted  %s to %s" $chain $tree([lindex $flops 0]) \
        [llength $flops] $cells [expr {$inversions % 2}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
findings chains $found_break "of $scan_chains chains broken between scan_in and scan_out"
if {$open_enables == [llength $scan_flops]} {
    puts "       no SCE pin is connected, so the chains are not stitched in this database"
}

# A chain that breaks cannot be judged below, which counts against it
set unjudged {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {![dict exists $chain_flops $chain]} {
        lappend unjudged "chain $chain is not traced"
    }
}

# Flops on exactly one chain

set found {}
foreach inst $scan_flops {
    set chains($inst) {}
}
dict for {chain flops} $chain_flops {
    foreach inst $flops {
        lappend chains($inst) $chain
    }
}
foreach inst $scan_flops {
    if {![llength $chains($inst)]} {
        lappend found "[$inst getName] is on no whole chain"
    } elseif {[llength $chains($inst)] > 1} {
        lappend found "[$inst getName] is on chains [join $chains($inst) { and }]"
    }
}
findings chain_flops $found "of [llength $scan_flops] scan flops not on exactly one chain"

# Lengths and clock trees

set core_count [dict get $tree_count clk_core]
set shortest [expr {$core_count / $core_chains}]
set longest  [expr {($core_count + $core_chains - 1) / $core_chains}]
set smp_count [dict get $tree_count clk_smp]
set core_plan [expr {$shortest == $longest ? $shortest : "$shortest or $longest"}]
set found $unjudged
set found_clock [concat $found_clock $unjudged]
dict for {chain flops} $chain_flops {
    set length [llength $flops]
    if {$chain < $core_chains} {
        set plan_tree clk_core
        set planned [expr {$length == $shortest || $length == $longest}]
        set plan_length $core_plan
    } else {
        set plan_tree clk_smp
        set planned [expr {$length == $smp_count}]
        set plan_length $smp_count
    }
    if {!$planned} {
        lappend found "chain $chain holds $length flops, not $plan_length"
    }
    foreach inst $flops {
        if {$tree($inst) ne $plan_tree} {
            lappend found_clock "[$inst getName] of $tree($inst) is on chain $chain, planned for $plan_tree"
        }
    }
}
findings chain_lengths $found "departures from $core_chains chains of $core_plan clk_core flops and one of $smp_count clk_smp flops"
findings chain_trees $found_clock "departures from one clock tree per chain"

# Chain ends

# Neither end of a chain may be a synchronizer's first stage. At scan_out
# its metastable state would reach the port in the functional mode. The
# last flop also needs a reset, so that scan_out is known from reset.
set found $unjudged
if {![llength $first_stages]} {
    lappend found "no synchronizer first stage (*.stage1*) found, so the ends cannot be judged"
}
dict for {chain flops} $chain_flops {
    set first [lindex $flops 0]
    set last  [lindex $flops end]
    if {$last in $first_stages} {
        lappend found "chain $chain ends on [$last getName]"
    }
    if {![has_reset $last]} {
        lappend found "chain $chain ends on [$last getName], which has no reset"
    }
}
findings chain_ends $found "departures at the chain ends, with [llength $first_stages] synchronizer first stages in the block"

# Strip order

# The clk_core chains hold strips of flops from west to east in the order
# of their scan_in pins. Legalization moves flops across the strip edges, so
# only the mean x of each chain is held to that order.
set found {}
set strips {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    if {![dict exists $chain_flops $chain]} {
        lappend found "chain $chain is not traced"
        continue
    }
    set flops [dict get $chain_flops $chain]
    set total 0.0
    foreach inst $flops {
        set total [expr {$total + [lindex [inst_box $inst] 0]}]
    }
    lappend strips [list $chain [lindex [pin_center scan_in\[$chain\]] 0] [expr {$total / [llength $flops]}]]
}
set west ""
foreach strip [lsort -real -index 1 $strips] {
    lassign $strip chain pin_x mean_x
    if {$west ne "" && $mean_x <= [lindex $west 2]} {
        lappend found [format "chain %d at mean x %.0f um is not east of chain %d at %.0f um" \
            $chain $mean_x [lindex $west 0] [lindex $west 2]]
    }
    set west $strip
}
findings chain_order $found "departures from the scan_in pin order of the clk_core strips"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set planned [dict create]
foreach {kind master count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
        dict set planned ${kind}_$index $master
    }
}

# Spare instances by cluster, and anything else named spare
set clusters [dict create]
set found_count {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare* $name]} {
        continue
    }
    if {[regexp {^spare_(\d+)_(\d+)_(\w+)$} $name -> column row member]} {
        dict lappend clusters [list $column $row] [list $member $inst]
    } else {
        lappend found_count "$name is named outside the spare_COLUMN_ROW_MEMBER pattern"
    }
}

# Count and mix

set gates 0
set ties  0
if {$spare_grid ne $plan_spare_grid || $spare_clusters != $plan_spare_clusters ||
    $spare_move_um != $plan_spare_move || $spare_tie_fanout != $plan_tie_fanout} {
    lappend found_count "flow settings give a grid of $spare_grid, $spare_clusters clusters, a move of $spare_move_um um and a tie fanout of $spare_tie_fanout"
}
if {[dict size $clusters] != $plan_spare_clusters} {
    lappend found_count "[dict size $clusters] clusters, not $plan_spare_clusters"
}
dict for {position members} $clusters {
    set prefix spare_[join $position _]
    set names [lmap member $members {lindex $member 0}]
    dict for {name master} $planned {
        set index [lsearch -exact -index 0 $members $name]
        if {$index < 0} {
            lappend found_count "${prefix}_$name is missing"
        } elseif {[[[lindex $members $index 1] getMaster] getName] ne $master} {
            lappend found_count "${prefix}_$name is [[[lindex $members $index 1] getMaster] getName], not $master"
        } else {
            incr gates
        }
    }
    foreach member $members {
        lassign $member name inst
        if {[dict exists $planned $name]} {
            continue
        }
        if {[regexp {^tie(lo|hi)_\d+$} $name -> level] && [[$inst getMaster] getName] eq "sg13g2_tie$level"} {
            incr ties
        } else {
            lappend found_count "${prefix}_$name ([[$inst getMaster] getName]) is not in the planned mix"
        }
    }
}
findings spare_count $found_count "departures from $plan_spare_clusters clusters of [dict size $planned] gates, with $gates gates and $ties ties found"

# Ties and open outputs

# Every input of a spare gate sits on the net of one spare tie cell, which
# drives at most plan_tie_fanout spare inputs. An output on a net is a
# spare in use, and one that reaches a scan pin is in a scan chain.
set found_tie   {}
set found_scan  {}
dict for {position members} $clusters {
    foreach member $members {
        lassign $member name inst
        set is_tie [string match tie* $name]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend found_scan "[$inst getName] is a scan flop"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                if {$is_tie} {
                    if {$net eq "NULL"} {
                        continue
                    }
                    set loads [lmap load [$net getITerms] {
                        if {![$load isInputSignal]} continue
                        set load
                    }]
                    if {[llength $loads] > $plan_tie_fanout} {
                        lappend found_tie "[$inst getName] drives [llength $loads] loads"
                    }
                    foreach load $loads {
                        if {![string match spare* [[$load getInst] getName]]} {
                            lappend found_tie "[$inst getName] also drives [[$load getInst] getName]"
                        }
                    }
                } elseif {$net ne "NULL"} {
                    set scan_loads [lmap load [$net getITerms] {
                        if {[[$load getMTerm] getName] ni {SCD SCE}} continue
                        set load
                    }]
                    if {[llength $scan_loads]} {
                        lappend found_scan "$pin drives [[[lindex $scan_loads 0] getInst] getName]/[[[lindex $scan_loads 0] getMTerm] getName]"
                    } else {
                        lappend found_tie "$pin drives [$net getName]"
                    }
                }
                continue
            }
            if {$is_tie} {
                continue
            }
            if {$net eq "NULL"} {
                lappend found_tie "$pin is open"
                continue
            }
            set drivers [drivers_of $net]
            if {[llength $drivers] != 1 || ![string match spare* [[lindex $drivers 0] getName]] ||
                [[[lindex $drivers 0] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
                lappend found_tie "$pin is on [$net getName], not on a spare tie cell"
            }
            if {[string match *scan* [$net getName]] || [llength [$net getBTerms]]} {
                lappend found_scan "$pin is on [$net getName]"
            }
        }
    }
}
findings spare_ties $found_tie "spare pins off their own ties, ties over $plan_tie_fanout loads, or outputs in use"
findings spare_scan $found_scan "spares in a scan chain or on a scan net"

# Placement

# Each cluster is FIRM and no wider than plan_spare_width, in two rows, with
# its centre within the move of its grid point (the centre of its cell of
# the grid), with half a row and half a site for the snap to the rows.
set found {}
lassign $plan_spare_grid columns grid_rows
set pitch_x [expr {($core_right - $core_left) / $columns}]
set pitch_y [expr {($core_top - $core_bottom) / $grid_rows}]
dict for {position members} $clusters {
    lassign $position column grid_row
    set prefix spare_${column}_$grid_row
    set boxes {}
    foreach member $members {
        set inst [lindex $member 1]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend found "[$inst getName] is [$inst getPlacementStatus], not FIRM"
        }
        lappend boxes [inst_box $inst]
    }
    set left   [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set right  [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set top    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    if {$column >= $columns || $grid_row >= $grid_rows} {
        lappend found "$prefix lies outside the $columns by $grid_rows grid"
        continue
    }
    if {$right - $left > $plan_spare_width + 0.01 || $top - $bottom > 2 * $row_height + 0.01} {
        lappend found [format "%s spans %.1f x %.1f um" $prefix [expr {$right - $left}] [expr {$top - $bottom}]]
    }
    set grid_x [expr {$core_left + ($column + 0.5) * $pitch_x}]
    set grid_y [expr {$core_bottom + ($grid_row + 0.5) * $pitch_y}]
    set offset [expr {abs(($left + $right) / 2 - $grid_x) + abs(($bottom + $top) / 2 - $grid_y)}]
    if {$offset > $plan_spare_move + ($row_height + $site_width) / 2 + 0.01} {
        lappend found [format "%s centre is %.1f um from its grid point (%.1f, %.1f)" $prefix $offset $grid_x $grid_y]
    }
}
findings spare_sites $found "departures from FIRM clusters at their grid points"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set found {}
set layers [[[ord::get_db] getTech] getLayers]
set names [lmap layer $layers {$layer getName}]
if {[lsearch $names [lindex $signal_layers end]] > [lsearch $names $plan_top_layer]} {
    lappend found "signal layers reach [lindex $signal_layers end]"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                lappend found "[$net getName] has a shape on TopMetal2"
                break
            }
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend found "no $net_name net"
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    lappend found "$net_name pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
findings layers $found "departures from Metal1 to Metal5 for signals and TopMetal1 pins"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: PASS"
