# ============================================================================
# views.tcl    Hand-off views of the final block for one corner
# ============================================================================

source flow/lib/open.tcl
set ::clock_tree_built 1

set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode      [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set final_db  [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/9_final.odb"}]
set views_dir $build_dir/views
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own. With several corners
# loaded, the fast model takes the slow corner's clock-to-output and hides
# hold misses at the chip level.
#
# The platform's extraction rules hold one nominal model. The slow corner's
# parasitics are that model scaled up by 11% and the fast corner's scaled
# down by 11%, about the spread of sign-off's max and min RC on this kit.
#                      cells             SRAMs             RC scale
set corner_table {
    slow            {  slow_1p08V_125C   slow_1p08V_125C   1.11  }
    typ             {  typ_1p20V_25C     typ_1p20V_25C     1.00  }
    fast            {  fast_1p32V_m40C   fast_1p32V_m55C   0.89  }
}
if {![dict exists $corner_table $corner]} {
    error "views: CORNER must be one of [dict keys $corner_table], not '$corner'"
}
if {$mode ni {func shift}} {
    error "views: MODE must be func or shift, not '$mode'"
}
lassign [dict get $corner_table $corner] cell_corner macro_corner rc_scale

read_db $final_db
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$macro_corner.lib
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The shift-mode run reads the SPEF of the functional run. An earlier file
# is deleted first, because write_spef only warns when nothing was
# extracted and the old parasitics would then be read.
set spef $views_dir/${design_name}_$cell_corner.spef
if {$mode eq "func"} {
    file delete -force $spef
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    adjust_rc -res_factor $rc_scale -cc_factor $rc_scale -gndc_factor $rc_scale
    write_spef $spef
}
read_spef $spef

# The SDC places its port budgets against the extracted clock arrival. A
# load that it sets is timed only once the SPEF is read again.
read_sdc constraints/$design_name.$mode.sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    write_timing_model -library_name ${design_name}_$cell_corner -cell_name $design_name \
        $views_dir/${design_name}_$cell_corner.lib
}

# ----------------------------------------------------------------------------
# Constraints, netlists and abstract
# ----------------------------------------------------------------------------

# These come from the slow corner, at which the block is signed off.
if {$corner ne "slow"} {
    exit
}
write_sdc -no_timestamp -digits 4 $views_dir/$design_name.$mode.sdc

if {$mode eq "func"} {
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $views_dir/$design_name.v
    write_verilog -include_pwr_gnd $views_dir/${design_name}_power.v
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
}
