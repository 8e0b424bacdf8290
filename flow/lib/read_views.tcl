# ============================================================================
# read_views.tcl    Hand-off views read back in a fresh session
# ============================================================================

source flow/ebro_acq/setup.tcl
set_thread_count $threads

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set check     [expr {[info exists ::env(VIEW_CHECK)] ? $::env(VIEW_CHECK) : "abstract"}]
set failures  0

proc verdict {passed what} {
    puts [format "%-6s %s" [expr {$passed ? "PASS" : "FAIL"}] $what]
    if {!$passed} {
        incr ::failures
    }
}

# A read that fails counts as a failed check, so the run can go on to the
# other views and report them too.
proc read_or_fail {what script} {
    if {[catch {uplevel #0 $script} message]} {
        verdict 0 "$what: [lindex [split $message \n] 0]"
        return 0
    }
    return 1
}

proc finish {} {
    if {$::failures} {
        puts "read_views $::check: $::failures checks failed"
        exit 1
    }
    puts "read_views $::check: every view read back"
    exit 0
}

#                corner   cells             SRAMs             VDD
set corner_table {
    slow     {  slow_1p08V_125C   slow_1p08V_125C   1.08  }
    typ      {  typ_1p20V_25C     typ_1p20V_25C     1.20  }
    fast     {  fast_1p32V_m40C   fast_1p32V_m55C   1.32  }
}

if {$check eq "abstract"} {

    # ------------------------------------------------------------------------
    # Abstract
    # ------------------------------------------------------------------------

    # Pin sides and layers of the specification's floorplan. The first
    # pattern that matches a pin binds.
    #                 pattern        edge    layer
    set pin_sides {
        clk_core       north   Metal2
        clk_smp        west    Metal3
        rst_smp_n      west    Metal3
        smp_*          west    Metal3
        clk_scan       south   Metal2
        rst_core_n     south   Metal2
        cfg_*          south   Metal2
        scan_*         south   Metal2
        seed_*         east    Metal3
    }
    set clock_pins         {clk_core clk_smp clk_scan}
    set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
    set chip_layers        {TopVia2 TopMetal2}

    read_lef $tech_lef
    set lef $views_dir/$design_name.lef
    if {![read_or_fail "abstract $lef" {read_lef $lef}]} {
        finish
    }
    set master [[ord::get_db] findMaster $design_name]
    if {$master eq "NULL"} {
        verdict 0 "abstract: no macro $design_name in $lef"
        finish
    }
    set width  [$master getWidth]
    set height [$master getHeight]

    set signal_pins {}
    set supply_pins {}
    set supply_kinds {}
    set supply_shapes {}
    set signal_shapes {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set boxes {}
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
        if {![llength $boxes]} {
            verdict 0 "abstract pin $name has no shape"
            continue
        }

        # Supply pins on the TopMetal1 straps
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supply_pins $name
            lappend supply_kinds $name:[string tolower [$mterm getSigType]]
            set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
            verdict [expr {$layers eq "TopMetal1"}] "abstract supply pin $name on $layers"
            foreach box $boxes {
                lappend supply_shapes [list $name [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            continue
        }
        lappend signal_pins $name
        set use [expr {$name in $clock_pins ? "CLOCK" : "SIGNAL"}]
        if {[$mterm getSigType] ne $use} {
            verdict 0 "abstract pin $name is USE [$mterm getSigType], expected $use"
        }
        foreach box $boxes {
            lappend signal_shapes [list $name [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }

        set side ""
        foreach {pattern edge layer} $pin_sides {
            if {[string match $pattern $name]} {
                set side [list $edge $layer]
                break
            }
        }
        if {$side eq ""} {
            verdict 0 "abstract pin $name is not a port of the specification"
            continue
        }
        lassign $side edge layer
        foreach box $boxes {
            set on_edge [dict get [dict create \
                north [expr {[$box yMax] >= $height}] \
                south [expr {[$box yMin] <= 0}] \
                east  [expr {[$box xMax] >= $width}] \
                west  [expr {[$box xMin] <= 0}]] $edge]
            set box_layer [[$box getTechLayer] getName]
            if {!$on_edge || $box_layer ne $layer} {
                verdict 0 "abstract pin $name on $box_layer at ([$box xMin] [$box yMin] [$box xMax] [$box yMax]), expected the $edge edge on $layer"
            }
        }
    }
    verdict [expr {[llength $signal_pins] > 0}] "abstract signal pins on their edges and layers, [llength $signal_pins] checked"
    verdict [expr {[llength [lmap pin $clock_pins {expr {$pin in $signal_pins ? $pin : [continue]}}]] == [llength $clock_pins]}] \
        "abstract clock pins ([join $clock_pins {, }]) present"

    # Antenna values: a gate area on every input and a diffusion area on
    # every output, read from the abstract's text, since the reader keeps
    # them where the session cannot list them. A pin whose values the
    # reader did not take fails too.
    set lef_antenna [dict create]
    set lef_pin ""
    set handle [open $lef r]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> lef_pin]} {
        } elseif {$lef_pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $lef_pin} {
            set lef_pin ""
        } elseif {$lef_pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF|PARTIALMETAL)AREA\s+(\S+)} $line -> kind value]} {
            if {![string is double -strict $value] || $value <= 0} {
                verdict 0 "abstract pin $lef_pin: ANTENNA${kind}AREA '$value' is not a positive number"
                continue
            }
            dict lappend lef_antenna $lef_pin $kind
        }
    }
    close $handle
    set missing {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set kinds [expr {[dict exists $lef_antenna $name] ? [dict get $lef_antenna $name] : {}}]
        set needed [dict get {INPUT GATE OUTPUT DIFF INOUT GATE} [$mterm getIoType]]
        if {$needed ni $kinds || $needed eq "GATE" && ![$mterm hasDefaultAntennaModel]} {
            lappend missing "$name ([string tolower [$mterm getIoType]], no [string tolower $needed] area)"
        }
    }
    verdict [expr {[llength $signal_pins] > 0 && ![llength $missing]}] \
        "abstract antenna values on every signal pin ([llength $missing] of [llength $signal_pins] missing) [lrange $missing 0 1]"

    # Obstructions on the block's layers, none on the chip's
    set found {}
    foreach box [$master getObstructions] {
        lappend found [[$box getTechLayer] getName]
    }
    set found [lsort -unique $found]
    foreach layer $obstruction_layers {
        verdict [expr {$layer in $found}] "abstract obstruction on $layer"
    }
    foreach layer $chip_layers {
        verdict [expr {$layer ni $found}] "abstract nothing on $layer"
    }
    puts "abstract: [format %.2f [expr {$width / 1000.0}]] x [format %.2f [expr {$height / 1000.0}]] um, obstructions on $found"

    # Pin shapes clear of obstructions on their own layer
    verdict [expr {[lsort $supply_pins] eq {VDD VSS}}] "abstract supply pins VDD and VSS, found ([lsort $supply_pins])"
    foreach name [concat $supply_pins [list signal]] {
        set covered {}
        set shapes 0
        foreach shape [expr {$name eq "signal" ? $signal_shapes : $supply_shapes}] {
            lassign $shape pin layer x_low y_low x_high y_high
            if {$name ne "signal" && $pin ne $name} {
                continue
            }
            incr shapes
            foreach box [$master getObstructions] {
                if {[$box getTechLayer] eq $layer
                    && [$box xMin] < $x_high && [$box xMax] > $x_low
                    && [$box yMin] < $y_high && [$box yMax] > $y_low} {
                    lappend covered "$pin [$layer getName] ([expr {$x_low / 1000.0}] [expr {$y_low / 1000.0}])"
                    break
                }
            }
        }
        verdict [expr {$shapes > 0 && ![llength $covered]}] \
            "abstract $name pin shapes clear of obstructions ([llength $covered] of $shapes covered) [lrange $covered 0 1]"
    }

    # ------------------------------------------------------------------------
    # Straps joined from TopMetal2
    # ------------------------------------------------------------------------

    source flow/lib/strap_access.tcl

    # ------------------------------------------------------------------------
    # Liberty
    # ------------------------------------------------------------------------

    # Each corner's model is read. Its signal pins must be the abstract's,
    # VDD and VSS must be supply pins on the corner's voltage map, and it
    # must hold timing arcs.
    foreach corner [dict keys $corner_table] {
        lassign [dict get $corner_table $corner] cell_corner macro_corner supply_voltage
        set lib $views_dir/${design_name}_$cell_corner.lib
        if {![read_or_fail "liberty $lib" {read_liberty $lib}]} {
            continue
        }
        set cell [get_lib_cells -quiet ${design_name}_$cell_corner/$design_name]
        if {$cell eq ""} {
            verdict 0 "liberty $lib has no cell $design_name"
            continue
        }
        set lib_pins {}
        foreach pin [get_lib_pins -quiet ${design_name}_$cell_corner/$design_name/*] {
            if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
                lappend lib_pins [get_name $pin]
            }
        }

        # Supply pins are left out of get_lib_pins.
        set lib_supplies {}
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {[$port is_pwr_gnd]} {
                lappend lib_supplies [get_name $port]:[sta::liberty_port_direction $port]
            }
        }
        $ports finish
        set missing [lmap pin $signal_pins {if {$pin in $lib_pins} continue; set pin}]
        set extra   [lmap pin $lib_pins {if {$pin in $signal_pins} continue; set pin}]
        verdict [expr {![llength $missing] && ![llength $extra]}] \
            "liberty $cell_corner signal pins equal the abstract's ([llength $lib_pins]; missing [lrange $missing 0 3], extra [lrange $extra 0 3])"
        verdict [expr {[lsort $lib_supplies] eq [lsort $supply_kinds]}] \
            "liberty $cell_corner supply pins equal the abstract's ([join [lsort $supply_kinds]]), found ([join [lsort $lib_supplies]])"

        set lib_text [read [set handle [open $lib]]][close $handle]
        set voltages {}
        foreach net {VDD VSS} {
            if {[regexp "\\mvoltage_map\\s*\\(\\s*$net\\s*,\\s*(\[-0-9.eE+\]+)\\s*\\)" $lib_text -> volts]} {
                lappend voltages $net $volts
            }
        }
        set map_right [expr {[dict size $voltages] == 2
                             && abs([dict get $voltages VDD] - $supply_voltage) < 1e-6
                             && abs([dict get $voltages VSS]) < 1e-6}]
        verdict $map_right "liberty $cell_corner voltage map VDD $supply_voltage VSS 0, found ($voltages)"
        set arcs [regexp -all {\mtiming\s*\(\s*\)} $lib_text]
        verdict [expr {$arcs > 0}] "liberty $cell_corner holds $arcs timing groups"
    }
    finish
}

# ----------------------------------------------------------------------------
# Netlist, Liberty and SPEF linked
# ----------------------------------------------------------------------------

set corner  [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode    [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$views_dir/$design_name.v"}]
if {$check ne "timing" || ![dict exists $corner_table $corner]} {
    error "read_views: VIEW_CHECK must be abstract or timing, and CORNER one of [dict keys $corner_table]"
}
lassign [dict get $corner_table $corner] cell_corner macro_corner
set sdc  $views_dir/$design_name.$mode.sdc
set spef $views_dir/${design_name}_$cell_corner.spef

# The SDC must stand alone, with its budgets as numbers.
if {[read_or_fail "sdc $sdc" {set sdc_text [read [set handle [open $sdc]]][close $handle]}]} {
    foreach pattern {{\msource\M} {/opt/} {at_mean_arrival} {mean_clock_arrival}} {
        set hits [regexp -all -line -inline "^.*$pattern.*\$" $sdc_text]
        verdict [expr {![llength $hits]}] "sdc $mode has no '$pattern' [lindex $hits 0]"
    }
    set budgets [regexp -all -line {^set_(input|output)_delay [0-9.]+ } $sdc_text]
    set others  [regexp -all -line {^set_(input|output)_delay [^0-9]} $sdc_text]
    verdict [expr {$budgets > 0 && $others == 0}] "sdc $mode port delays as numbers, $budgets lines, $others otherwise"
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$macro_corner.lib
}
if {![read_or_fail "netlist $netlist" {read_verilog $netlist; link_design $design_name}]} {
    finish
}

# A name that matches nothing leaves a constraint out, and a net that the
# SPEF reader could not match keeps no wire delay, so any warning of either
# reader fails.
utl::redirectStringBegin
set sdc_read [read_or_fail "sdc $sdc" {read_sdc $sdc}]
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {$sdc_read} {
    set complaints [regexp -all -line -inline {^.*(WARNING|Warning).*$} $sdc_log]
    verdict [expr {![llength $complaints]}] "sdc $mode read without warnings ([llength $complaints]) [lindex $complaints 0]"
}

utl::redirectStringBegin
set spef_read [read_or_fail "spef $spef" {read_spef $spef}]
set spef_log [utl::redirectStringEnd]
puts -nonewline $spef_log
if {$spef_read} {
    set complaints [regexp -all -line -inline {^.*(WARNING|Warning).*$} $spef_log]
    verdict [expr {![llength $complaints]}] "spef $cell_corner read without warnings ([llength $complaints]) [lindex $complaints 0]"
    set design_line [lindex [regexp -line -inline {^\*DESIGN .*$} [read [set handle [open $spef]] 4096]] 0][close $handle]
    verdict [expr {$design_line eq "*DESIGN \"$design_name\""}] "spef $cell_corner names $design_name ($design_line)"

    # Load cells of the clock tree and unused SRAM outputs drive nothing,
    # so only a driver with a load counts.
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::redirectStringEnd]
    set block   [ord::get_db_block]
    set drivers 0
    set loaded  {}
    foreach {line name} [regexp -all -line -inline {^\s+(\S+)$} $annotation] {
        incr drivers
        if {[string first / $name] >= 0} {
            set net [[$block findITerm $name] getNet]
        } else {
            set net [[$block findBTerm $name] getNet]
        }
        if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend loaded $name
        }
    }
    verdict [expr {![llength $loaded]}] "spef $cell_corner annotates every loaded net ([llength $loaded] loaded of $drivers unannotated drivers) [lrange $loaded 0 3]"
}

# Timed paths at this corner
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    verdict [expr {[llength $paths] > 0}] "timing $mode $cell_corner $side paths found, worst slack $slack"
}
report_checks -path_delay min_max -group_path_count 1 -format end -digits 3
finish
