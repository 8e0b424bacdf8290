# ============================================================================
# setup.tcl    Ebro-ACQ block settings for every flow stage
# ============================================================================

set design_name          ebro_acq
set design_json          [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set build_dir            [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ebro_acq"}]
set threads              [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set kit_dir              $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef             $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef             $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set slow_corner          slow_1p08V_125C
set cell_lib             $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$slow_corner.lib
set site_width           0.48
set row_height           3.78

set macro_masters {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
# The flow reads run-time copies of the SRAM abstracts whose input gate
# areas are scaled by the metal inside the macro (flow/lib/sram_antenna.py),
# since OpenROAD's antenna repair leaves that metal out. The block's own
# abstract takes its antenna values from the kit's files.
set kit_macro_lefs       {}
set macro_lefs           {}
set macro_libs           {}
foreach master $macro_masters {
    lappend kit_macro_lefs $kit_dir/sg13g2_sram/lef/$master.lef
    lappend macro_lefs     $build_dir/kit/$master.lef
    lappend macro_libs     $kit_dir/sg13g2_sram/lib/${master}_$slow_corner.lib
}

# Clock gates are instantiated in the RTL and scan flops come from the scan
# step. Synthesis also leaves the delay cells to hold repair.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set synth_dont_use_cells [concat $dont_use_cells {
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period_ps      8333
# Booth multipliers gave 12% fewer cells and shorter paths than the array.
# The generic ABC pass inside synth recovers area on every cone that is
# shallower than the deepest one, which turned the Brent-Kung carries of
# the multipliers and adders into ripple chains, so it is skipped.
# State machines keep their RTL encoding, and the sine tables their output
# registers, so that the netlist can be proved against the RTL register by
# register.
set synth_options        {-booth -noabc -nofsm -nordff}
set abc_driver           sg13g2_buf_4
set abc_load_ff          6.0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline followed the synthesized area until RTL freeze. It is now
# fixed at the core that 53% utilization gave on the frozen RTL, as
# {width height} in um.
set core_size            {2310.72 1443.96}
set core_utilization     0.53
set aspect_ratio         1.6
set core_margin          {10.08 11.34}
set site                 CoreSite
set macro_halo           20.0
set capture_channel      120.0
set tap_channel          80.0
set north_strip          40.0
set macro_gap            40.0

# Metal1 carries the rails and cell pins, so signal routing starts on Metal2.
set signal_layers        {Metal2 Metal5}
set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One cluster at the centre of each cell of an 11 by 7 grid over the core.
# A cluster whose site is blocked moves by at most spare_move_um, and else
# is left out, so the count of clusters is planned here as well.
set spare_grid           {11 7}
set spare_move_um        50.0
set spare_clusters       62
set spare_tie_fanout     8
set spare_cells {
    inv    sg13g2_inv_2     2
    nand2  sg13g2_nand2_2   2
    nor2   sg13g2_nor2_2    2
    aoi21  sg13g2_a21oi_2   1
    oai21  sg13g2_o21ai_1   1
    mux2   sg13g2_mux2_2    1
    buf    sg13g2_buf_4     1
    dff    sg13g2_dfrbpq_1  2
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width           0.44
set strap_width          2.2
set strap_pitch          75.6
set strap_offset         2.0
set macro_strap_width    2.0
set macro_strap_pitch    16.0
set macro_strap_offset   4.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density        0.60
set repair_tns_percent   100
set trunk_reach_um       1900.0
set scan_chains          8

# Repair leaves the delay cells to hold repair and builds its fanout trees
# from sg13g2_buf_2 and larger. It picks the smallest legal buffer, and a
# level of sg13g2_buf_1 cost up to 1.6 ns on the reset and operand nets.
set repair_dont_use_cells [concat $dont_use_cells {
    sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set func_sdc             constraints/ebro_acq.func.sdc
