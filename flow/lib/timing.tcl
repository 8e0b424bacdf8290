# ============================================================================
# timing.tcl    Hold timing table for both corners
# ============================================================================

# Worst and total negative hold slack and failing endpoints, for each corner
proc report_hold_timing {stage} {
    set table [format "%-10s %10s %12s %10s" corner wns_ns tns_ns failing]
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 100000 -slack_max 0.0]
        set worst 0.0
        set total 0.0
        foreach path $paths {
            set slack [get_property $path slack]
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
        }
        append table \n [format "%-10s %10.3f %12.3f %10d" $corner $worst $total [llength $paths]]
    }
    set handle [open $::build_dir/reports/${stage}_hold_timing.txt w]
    puts $handle $table
    close $handle
    puts $table
}
