# ============================================================================
# detail_place.tcl    Setup repair at placement and the placed-timing report
# ============================================================================

source flow/lib/open.tcl
open_stage 4_global
set_dont_use $repair_dont_use_cells

# ----------------------------------------------------------------------------
# Shared tie cells
# ----------------------------------------------------------------------------

# The floorplan gives every constant pin its own tie cell, most of them on
# the reset pins of flops without a reset. Once the loads are placed, the
# ties within one square of the grid below share a cell, up to the fanout
# limit. The netlist is edited before the first timing update of the
# session, because the resizer keeps stale pins of deleted nets. Spare
# cells keep their own ties, so that a metal-only change finds them as the
# floorplan left them.
set tie_square_um  30.0
set tie_max_fanout 8
set block [ord::get_db_block]
foreach {master port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set squares [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master || [string match spare* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm $port] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            continue
        }
        lassign [$inst getLocation] x y
        set square [expr {int([ord::dbu_to_microns $x] / $tie_square_um)}],[expr {int([ord::dbu_to_microns $y] / $tie_square_um)}]
        dict lappend squares $square [list $inst $net [lindex $loads 0]]
    }
    set removed 0
    dict for {square members} $squares {
        set count 0
        foreach member $members {
            lassign $member inst net load
            if {$count == 0} {
                set shared_net $net
            } else {
                $load disconnect
                $load connect $shared_net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
            set count [expr {($count + 1) % $tie_max_fanout}]
        }
    }
    puts "ties: $removed $master cells merged into shared ones"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port meets a buffer beside its pin. buffer_ports skips
# inputs under case analysis, so the case on scan_en and scan_mode is lifted
# for this step, and the nets behind the new buffers are repaired for slew
# and fanout. The clock ports keep their root multiplexers.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Without -skip_buffering, repair strung chains of 40 to 60 rebuffer cells
# along side paths and then failed on them. The trees of repair_design are
# sized up instead.
estimate_parasitics -placement
repair_timing -setup -skip_buffering -repair_tns $repair_tns_percent
global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring

# Clock roots and regional gates stay where they now stand.
foreach inst [clock_cells] {
    $inst setPlacementStatus FIRM
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_placed_timing 5_place
report_checks -path_delay max -group_path_count 5 -format full -digits 3 > $build_dir/reports/5_place_paths.txt
report_design_area

save_stage 5_place
