# ============================================================================
# final.tcl    Closing ECO on extracted parasitics and the final database
# ============================================================================

source flow/lib/open.tcl
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

exec env EXTRACT_STAGE=8_route openroad -no_init -exit flow/lib/extract.tcl >@ stdout 2>@ stderr

set fast_corner     fast_1p32V_m40C
set fast_macro_temp fast_1p32V_m55C
set fast_libs       [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$fast_corner.lib]
foreach master $macro_masters {
    lappend fast_libs $kit_dir/sg13g2_sram/lib/${master}_$fast_macro_temp.lib
}

read_db $build_dir/8_route.odb
define_corners slow fast
foreach lib [concat [list $cell_lib] $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_sdc $func_sdc
set_wire_parasitics
read_spef -corner slow $build_dir/8_route_slow.spef
read_spef -corner fast $build_dir/8_route_fast.spef

# ----------------------------------------------------------------------------
# Closing ECO
# ----------------------------------------------------------------------------

# The repairs of the routed database are scripted in the block's own file.
# It runs only when the extracted timing misses.
set setup_slack [worst_slack -max]
set hold_slack  [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
source flow/ebro_acq/eco.tcl
set electrical  [llength [limit_violations]]
puts [format "final: setup %.3f ns, hold %.3f ns, %d slew, load and fanout misses on extracted parasitics" \
    $setup_slack $hold_slack $electrical]

set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr trunk_nets
    }
}
if {$setup_slack < 0 || $hold_slack < 0 || $electrical > 0} {
    eco_repair
}
eco_clock_feeders
eco_strict_antenna

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

proc write_final {} {
    save_stage 9_final
    write_def $::build_dir/9_final.def
    write_verilog $::build_dir/9_final.v
    exec env EXTRACT_STAGE=9_final openroad -no_init -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/9_final_$corner.spef
    }
}

report_design_area
write_final

# A long net to an SRAM input is cut by a repeater, judged on the final
# extraction, and the database is written and extracted again.
if {[eco_sram_repeaters]} {
    report_design_area
    write_final
}

# The ECO judged its rerouted nets on estimates. Extracted again, a net that
# still breaks a slew, load or fanout limit gets a stronger driver, and the
# database is written and extracted once more.
if {[eco_electrical]} {
    report_design_area
    write_final
}
set electrical [llength [limit_violations]]
puts [format "final: %d slew, load and fanout misses on the final extracted parasitics" $electrical]

# Every net's pins must be joined by its extracted wires. A net that the
# router left open is routed again, up to twice.
proc open_nets {} {
    set report $::build_dir/reports/9_final_opens.txt
    if {[catch {exec python3 flow/lib/spef_opens.py $::build_dir/9_final.spef $report} message options]} {
        if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" ||
            [lindex [dict get $options -errorcode] 2] != 1} {
            error "final: spef_opens.py failed: $message"
        }
    }
    set names {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {$line ne "" && ![string match "#*" $line]} {
            lappend names [lindex $line 0]
        }
    }
    close $handle
    return $names
}
for {set round 1} {1} {incr round} {
    set opens [open_nets]
    puts "final: [llength $opens] nets open on the extraction: [lrange $opens 0 9]"
    if {![llength $opens] || $round > 2} {
        break
    }
    eco_reroute $opens
    write_final
}

exec python3 flow/lib/trunk_widths.py $build_dir/9_final.def $trunk_nets \
    $build_dir/reports/9_final_trunk.txt >@ stdout 2>@ stderr
