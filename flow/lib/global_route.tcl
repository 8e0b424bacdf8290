# ============================================================================
# global_route.tcl    Global routing, timing repair and route-estimated timing
# ============================================================================

source flow/lib/open.tcl
source flow/lib/timing.tcl
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Hold is repaired at both corners in one session. The block has no
# generated clock, so no latency is mixed between the corners.
set fast_corner     fast_1p32V_m40C
set fast_macro_temp fast_1p32V_m55C
set fast_libs       [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$fast_corner.lib]
foreach master $macro_masters {
    lappend fast_libs $kit_dir/sg13g2_sram/lib/${master}_$fast_macro_temp.lib
}

read_db $build_dir/7_shift.odb
define_corners slow fast
foreach lib [concat [list $cell_lib] $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_sdc $func_sdc
set_wire_parasitics

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# The trunk and the upper levels of the leaf trees stay on Metal4 and Metal5,
# where the trunk's wide rule is defined. Leaf nets route with the signals.
set_routing_layers -signal [join $signal_layers -] -clock Metal4-Metal5

# Metal2 carries most pin access, so it keeps the most room. These values
# took detailed routing to under half the time of one flat adjustment.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build_dir/reports/7_groute_congestion.rpt

# The SDC is read again on route parasitics, so that the port delays count
# from the mean arrival that the routed tree gives.
estimate_parasitics -global_routing
read_sdc $func_sdc
estimate_parasitics -global_routing
report_placed_timing 7_groute_before_repair
report_hold_timing 7_groute_before_repair

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Buffering is allowed here but capped at 1% of the cells, against the
# rebuffer chains seen at placement. Sizing alone left 194 endpoints, and
# the capped run inserted 68 buffers with none on the worst paths.
set setup_buffer_percent 1
set_dont_use $repair_dont_use_cells
global_route -start_incremental

# Slew and load are repaired on the global routes with a margin, since the
# detours round the macros left the SRAM data inputs at 1.7 ns of slew
# against their limit of 0.6 ns after detailed routing. A margin of 20%
# still left one SRAM input at 0.71 ns and three flop outputs at up to
# 329 fF against 300 fF on extracted parasitics.
repair_design -slew_margin 40 -cap_margin 40

repair_timing -setup -repair_tns $repair_tns_percent -max_buffer_percent $setup_buffer_percent

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The delay cells are freed for hold repair only. With margins of 0.05 ns
# and 0.10 ns the SRAM data inputs missed hold by up to 0.15 ns and 6 ps on
# extracted parasitics, so the margin is 0.15 ns.
set hold_margin 0.15
unset_dont_use {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# Hold repair reads wires estimated from placement. On global-route
# parasitics every trial buffer reroutes its neighbourhood, and with setup
# at -0.02 ns most trials are undone: 10 of about 400 buffers were placed in
# 25 minutes. The new nets are still routed when the incremental route
# ends, and the closing ECO mends what the estimate leaves.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

global_connect
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/7_groute_congestion_repaired.rpt

# A second hold pass on the routes mends the few endpoints that the
# placement estimate passed, mostly the capture banks' data inputs, whose
# own hold is 0.87 ns at the slow corner (run route-4: two at -0.14 ns).
set route_hold_margin 0.05
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin
global_connect
detailed_placement
check_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes go in on the global routes, with a margin so that the detailed
# routes, which run longer, still pass.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# With two corners the parasitics are written one file a corner. The slow
# corner's file keeps the stage's name, which the clock report reads.
file delete -force {*}[glob -nocomplain $build_dir/7_groute*.spef]
estimate_parasitics -global_routing -spef_file $build_dir/7_groute.spef
if {[file exists $build_dir/7_groute_slow.spef]} {
    file rename -force $build_dir/7_groute_slow.spef $build_dir/7_groute.spef
}
if {![file exists $build_dir/7_groute.spef]} {
    error "global route: no slow-corner parasitics written"
}

report_placed_timing 7_groute
report_hold_timing 7_groute
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 > $build_dir/reports/7_groute_paths.txt
report_checks -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 > $build_dir/reports/7_groute_hold.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 > $build_dir/reports/7_groute_hold_fast.txt
report_clock_skew -corner slow -digits 3 > $build_dir/reports/7_groute_skew.txt
report_design_area

save_stage 7_groute
