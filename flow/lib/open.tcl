# ============================================================================
# open.tcl    Kit views, stage databases and wire parasitics
# ============================================================================

source flow/ebro_acq/setup.tcl
set_thread_count $threads

proc read_libraries {} {
    foreach lib [concat [list $::cell_lib] $::macro_libs] {
        read_liberty $lib
    }
}

proc read_kit {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    read_libraries
}

proc open_stage {name {sdc ""}} {
    read_db $::build_dir/$name.odb
    read_libraries
    if {$sdc eq ""} {
        set sdc $::func_sdc
    }
    read_sdc $sdc
    set_wire_parasitics
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}

# Per-layer values of the kit's flow, correlated against its extraction.
# Metal5 shares its tracks with the grid straps, so its wires carry about
# twice the kit's figure once extracted (0.160 fF/um over 15,919 routed nets
# of run route-3). The extracted figure is used.
proc set_wire_parasitics {} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.60E-04
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# Instances of a kit macro, ordered by the last number in their names
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
            set index 0
        }
        lappend found [list $index $inst]
    }
    set ordered {}
    foreach pair [lsort -integer -index 0 $found] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

proc core_box {} {
    set box [[ord::get_db_block] getCoreArea]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc pin_center {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Block port names that match any of the glob patterns
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# Worst and total negative setup slack for each clock, at the slow corner
proc report_placed_timing {stage} {
    set table [format "%-10s %10s %12s %10s" clock wns_ns tns_ns failing]
    foreach clock {clk_core clk_smp} {
        set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -slack_max 0.0]
        set worst 0.0
        set total 0.0
        foreach path $paths {
            set slack [get_property $path slack]
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
        }
        append table \n [format "%-10s %10.3f %12.3f %10d" $clock $worst $total [llength $paths]]
    }
    set handle [open $::build_dir/reports/${stage}_timing.txt w]
    puts $handle $table
    close $handle
    puts $table
}

# The clock multiplexer that a clock port enters, found through the port's net
proc root_mux_of {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_mux2_2"} {
            return $inst
        }
    }
    error "no root multiplexer on $port"
}

# Regional clock gates (u_gate_*) and the leaf gates below them
proc clock_gates {kind} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set regional [string match u_gate_* [$inst getName]]
        if {($kind eq "regional") == $regional} {
            lappend found $inst
        }
    }
    return $found
}

# Root multiplexers and regional clock gates
proc clock_cells {} {
    return [concat [list [root_mux_of clk_core] [root_mux_of clk_smp]] [clock_gates regional]]
}
