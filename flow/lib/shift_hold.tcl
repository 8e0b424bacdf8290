# ============================================================================
# shift_hold.tcl    Hold repair in scan shift mode on global routes
# ============================================================================

source flow/lib/open.tcl
source flow/lib/timing.tcl
set ::clock_tree_built 1
set shift_sdc constraints/ebro_acq.shift.sdc

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set fast_corner     fast_1p32V_m40C
set fast_macro_temp fast_1p32V_m55C
set fast_libs       [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$fast_corner.lib]
foreach master $macro_masters {
    lappend fast_libs $kit_dir/sg13g2_sram/lib/${master}_$fast_macro_temp.lib
}

read_db $build_dir/6_cts.odb
define_corners slow fast
foreach lib [concat [list $cell_lib] $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_sdc $shift_sdc
set_wire_parasitics

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -] -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50

# The port delays count from the mean arrival of the routed tree.
estimate_parasitics -global_routing
read_sdc $shift_sdc
estimate_parasitics -global_routing
report_hold_timing 7_shift_before_repair

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# In shift mode the clk_smp leaves arrive with the clk_core leaves, about
# 1.8 ns later than in the functional mode, so the sample inputs and the
# sample reset need more delay than the functional repair gives them. This
# runs ahead of the functional repairs, which leave these paths alone.
set hold_margin 0.10
global_route -start_incremental
set_dont_use $repair_dont_use_cells
unset_dont_use {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_hold_timing 7_shift
report_checks -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 > $build_dir/reports/7_shift_hold.txt

save_stage 7_shift
