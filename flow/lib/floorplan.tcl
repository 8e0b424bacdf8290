# ============================================================================
# floorplan.tcl    Outline, scan flops, macros, pins and rows
# ============================================================================

source flow/lib/open.tcl

read_kit
read_verilog $build_dir/1_synth.v
link_design $design_name
read_sdc $func_sdc
set_wire_parasitics
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

repair_tie_fanout -separation 4 sg13g2_stdcell_$slow_corner/sg13g2_tielo/L_LO
repair_tie_fanout -separation 4 sg13g2_stdcell_$slow_corner/sg13g2_tiehi/L_HI

# Synthesis buffers are rebuilt from placement by repair_design.
remove_buffers

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Scan replacement crashes on this kit once the power grid exists, so it is
# done here, and the outline then counts the scan flops.
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

if {[llength $core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_width  [expr {$site_width * round(sqrt($core_target * $aspect_ratio) / $site_width)}]
    set core_height [expr {$row_height * round($core_width / $aspect_ratio / $row_height)}]
}
# Margins of whole sites across and whole rows up keep the core on the
# cells' track grid.
lassign $core_margin margin_x margin_y
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# The checks compare the starting utilization with the plan.
odb::dbDoubleProperty_create [ord::get_db_block] start_cell_area $cell_area

set handle [open $build_dir/reports/floorplan_area.txt w]
puts $handle [format "%-22s %12d" standard_cells $cell_count]
puts $handle [format "%-22s %12.0f um2" cell_area $cell_area]
puts $handle [format "%-22s %12.0f um2" macro_area $macro_area]
puts $handle [format "%-22s %12.2f x %.2f um" core $core_width $core_height]
puts $handle [format "%-22s %12.2f x %.2f um" die $die_width $die_height]
puts $handle [format "%-22s %12.1f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $handle

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------

# Tracks on the cells' own grid (site width across, a ninth of a row up)
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# ----------------------------------------------------------------------------
# Macros, keep-outs, pins and clock roots
# ----------------------------------------------------------------------------

source flow/ebro_acq/floorplan.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spares come after scan replacement and the starting cell area, so that
# neither counts them, and they stand FIRM before any placement.
source flow/ebro_acq/spares.tcl

save_stage 2_floorplan
