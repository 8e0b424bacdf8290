# ============================================================================
# eco.tcl    Ebro-ACQ timing repair on the routed database
# ============================================================================

set block [ord::get_db_block]

# Cell masters and places before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Unchanged cells are locked, so that only new and resized cells move when
# the rows are legalized.
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

set_routing_layers -signal [join $signal_layers -] -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
set_dont_use $repair_dont_use_cells
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns $repair_tns_percent -max_buffer_percent 1
unset_dont_use {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.05

# Hold buffers can leave a long net on a weak driver. On run close-2 one
# such net reached a capture bank's write address at 0.77 ns of slew against
# 0.60 ns, so slew and load are repaired again after hold.
repair_design -slew_margin 10 -cap_margin 10

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Rerouting
# ----------------------------------------------------------------------------

# Every net on a new, resized or moved cell loses its wires and is routed
# again. Clock nets keep theirs unless a pin on them changed.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental
global_connect

# The trunk nets keep their non-default rule through this route. Their
# widths are read back from the final DEF by trunk_widths.py.
set route_seed 42
detailed_route \
    -or_seed $route_seed -verbose 1 \
    -output_drc $build_dir/reports/9_final_drc.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
