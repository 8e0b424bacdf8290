# ============================================================================
# detail_route.tcl    Filler cells, detailed routing and antenna repair
# ============================================================================

source flow/lib/open.tcl
open_stage 7_groute
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Plain fillers only, since the decap cells break the Metal1 spacing rule
# next to some cells. They go in before routing so that the router sees them.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set_routing_layers -signal [join $signal_layers -] -clock Metal4-Metal5
set route_seed 42
detailed_route \
    -or_seed $route_seed -verbose 1 \
    -output_drc $build_dir/reports/8_route_drc.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The detailed routes can break a ratio that the global routes kept. Each
# round adds diodes and routes again. The fillers make room for the diodes
# and are put back after them.
# Three rounds left one net at a ratio of 526.
set antenna_rounds 6
for {set round 1} {1} {incr round} {
    set violations [check_antennas -report_file $build_dir/reports/8_route_antenna_$round.rpt]
    puts "antenna: round $round, $violations nets in violation"
    if {$violations == 0} {
        break
    }
    if {$round == $antenna_rounds} {
        puts "antenna: $violations nets left in violation after $antenna_rounds rounds, for sign-off to list"
        break
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route \
        -or_seed $route_seed -verbose 1 \
        -output_drc $build_dir/reports/8_route_drc.rpt
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set drc_count 0
if {[file exists $build_dir/reports/8_route_drc.rpt]} {
    set handle [open $build_dir/reports/8_route_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "route: $drc_count router violations"
report_design_area

save_stage 8_route
