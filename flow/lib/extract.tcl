# ============================================================================
# extract.tcl    Extraction and timing of a routed database
# ============================================================================

# Extraction leaves patches in the wires that the router cannot read again,
# so it runs in a session of its own that saves no database.
source flow/lib/open.tcl
source flow/lib/timing.tcl
set stage $::env(EXTRACT_STAGE)
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set fast_corner     fast_1p32V_m40C
set fast_macro_temp fast_1p32V_m55C
set fast_libs       [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$fast_corner.lib]
foreach master $macro_masters {
    lappend fast_libs $kit_dir/sg13g2_sram/lib/${master}_$fast_macro_temp.lib
}

read_db $build_dir/$stage.odb
define_corners slow fast
foreach lib [concat [list $cell_lib] $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_sdc $func_sdc

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit flow's extraction rules, read where they lie
define_process_corner -ext_model_index 0 extracted
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build_dir/$stage.spef

# The sign-off command times the slow corner with the extracted capacitance
# scaled by 1.12 and the fast corner by 0.88, through the SPEF's unit line.
# The flow's corner files follow it, so that the closing ECO sees what
# sign-off sees.
foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $build_dir/$stage.spef r]
    set target [open $build_dir/${stage}_$corner.spef w]
    while {[gets $source line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            if {$line ne "*C_UNIT 1 PF"} {
                error "extract: unexpected unit line '$line' in $stage.spef"
            }
            puts $target "*C_UNIT $scale PF"
            break
        }
        puts $target $line
    }
    if {[eof $source]} {
        error "extract: no *C_UNIT line in $stage.spef"
    }
    fcopy $source $target
    close $source
    close $target
    read_spef -corner $corner $build_dir/${stage}_$corner.spef
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_hold_timing $stage
report_placed_timing $stage
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 > $build_dir/reports/${stage}_paths.txt
report_checks -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 > $build_dir/reports/${stage}_hold.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 > $build_dir/reports/${stage}_hold_fast.txt
