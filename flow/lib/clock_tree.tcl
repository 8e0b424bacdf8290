# ============================================================================
# clock_tree.tcl    Clock trunk, leaf trees and setup repair
# ============================================================================

source flow/lib/open.tcl
open_stage 5_place

# The router keeps clock nets that drive no register on Metal4 and Metal5,
# so their estimate takes those layers' resistance and capacitance in place
# of the average of every layer.
set_wire_rc -clock -layers {Metal4 Metal5}

# Clock sinks below a net, through the buffers of the tree
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[tree_sinks [$output getNet]]
                }
            }
            continue
        }
        set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "clock: no timing pin $name"
        }
        lappend sinks $pin
    }
    return $sinks
}

# Latest or earliest clk_core rise at a clock pin, in ns
proc clock_arrival {pin side} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp { clk_core \^ \(clock prop\)} [$path tag]]} {
            lappend found [$path arrival]
        }
    }
    $paths finish
    if {![llength $found]} {
        error "clock: no clk_core arrival at [get_full_name $pin]"
    }
    return [expr {[tcl::mathfunc::$side {*}$found] * 1e9}]
}

# ----------------------------------------------------------------------------
# Trunk and trees
# ----------------------------------------------------------------------------

source flow/ebro_acq/clock.tcl
global_connect

detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
check_placement

# ----------------------------------------------------------------------------
# Setup repair against the built tree
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $func_sdc
estimate_parasitics -placement
report_placed_timing 6_cts_before_repair

repair_timing -setup -skip_buffering -repair_tns $repair_tns_percent
global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_placed_timing 6_cts
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $build_dir/reports/6_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $build_dir/reports/6_cts_hold.txt
report_design_area

save_stage 6_cts
