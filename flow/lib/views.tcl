# ============================================================================
# views.tcl    Hand-off views of the final block for one corner
# ============================================================================

source flow/lib/open.tcl
set ::clock_tree_built 1

set corner      [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode        [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set view        [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "model"}]
set final_db    [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/9_final.odb"}]
set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : ""}]
set views_dir   [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own. With several corners
# loaded, the fast model takes the slow corner's clock-to-output and hides
# hold misses at the chip level.
#
# The kit flow's extraction rules hold one nominal model. Sign-off scales
# that extraction's capacitance by 1.12 at the slow corner and 0.88 at the
# fast corner and keeps its resistance, and the estimate below does the same.
#                      cells             SRAMs             capacitance   VDD
set corner_table {
    slow            {  slow_1p08V_125C   slow_1p08V_125C   1.12          1.08  }
    typ             {  typ_1p20V_25C     typ_1p20V_25C     1.00          1.20  }
    fast            {  fast_1p32V_m40C   fast_1p32V_m55C   0.88          1.32  }
}
if {![dict exists $corner_table $corner]} {
    error "views: CORNER must be one of [dict keys $corner_table], not '$corner'"
}
if {$mode ni {func shift}} {
    error "views: MODE must be func or shift, not '$mode'"
}

# A session writes either one corner's timing model (VIEW=model, functional
# mode, the SPEF of that corner too) or the slow corner's constraints and,
# in functional mode, the netlists and the abstract (VIEW=handoff).
if {$view eq "model" && $mode ne "func" || $view eq "handoff" && $corner ne "slow" || $view ni {model handoff}} {
    error "views: VIEW=model needs MODE=func and VIEW=handoff needs CORNER=slow, not VIEW=$view MODE=$mode CORNER=$corner"
}
lassign [dict get $corner_table $corner] cell_corner macro_corner capacitance_scale supply_voltage

read_db $final_db
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$macro_corner.lib
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Given a sign-off output folder, the view is the SPEF of that sign-off run
# for this corner. Otherwise the final database is extracted as in the
# flow's extraction stage and scaled as above, and the file says that it is
# an estimate. The shift-mode run reads the SPEF of the functional run.
set spef $views_dir/${design_name}_$cell_corner.spef
if {$view eq "model"} {
    file delete -force $spef
    if {$signoff_out ne ""} {
        set extracted $signoff_out/parasitics/$cell_corner.spef
        if {![file exists $extracted]} {
            error "views: $extracted not found, run sign-off's parasitics check with --out $signoff_out first"
        }
        set origin "Parasitics of the sign-off run in $signoff_out at $cell_corner."
    } else {
        set extracted $views_dir/${design_name}_$cell_corner.nominal.spef
        file delete -force $extracted
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
        adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
        write_spef $extracted
        set origin "Estimate. The nominal extraction with capacitance scaled by $capacitance_scale for $cell_corner, not sign-off's file."
    }

    # Header note after the units
    set source_handle [open $extracted r]
    set view_handle   [open $spef w]
    while {[gets $source_handle line] >= 0} {
        puts $view_handle $line
        if {[string match {\*L_UNIT*} $line]} {
            break
        }
    }
    if {[eof $source_handle]} {
        error "views: $extracted has no *L_UNIT line"
    }
    puts $view_handle "\n// $origin"
    fcopy $source_handle $view_handle
    close $source_handle
    close $view_handle
    if {$signoff_out eq ""} {
        file delete $extracted
    }
}
if {![file exists $spef]} {
    error "views: $spef not found, write the model of corner $corner first"
}
read_spef $spef

# The model writer counts an input's driving cell into every arc from that
# input, the clock port's too, so a chip that drives the port with its own
# cell would count a driver twice and read hold from the model about 25 ps
# better than flat timing. The model's session reads the SDC without its
# set_driving_cell lines; the hand-off SDC keeps them for the block on its
# own.
if {$view eq "model"} {
    set ::dropped_drivers 0
    foreach command {::set_driving_cell ::sta::set_driving_cell} {
        rename $command ${command}_of_sdc
        proc $command {args} {
            incr ::dropped_drivers
        }
    }
}

# The SDC places its port budgets against the extracted clock arrival. A
# load that it sets is timed only once the SPEF is read again.
read_sdc constraints/$design_name.$mode.sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model writer lists VDD and VSS as plain inputs, which a chip timer
# takes for two unconstrained ports. They are rewritten as supply pins on a
# voltage map of this corner.
if {$view eq "model"} {
    if {$::dropped_drivers == 0} {
        error "views: the SDC set no driving cell that the model's session could leave out"
    }
    set held $views_dir/${design_name}_$cell_corner.model.sdc
    write_sdc -no_timestamp $held
    set held_text [read [set handle [open $held]]][close $handle]
    file delete $held
    if {[regexp -line {^.*set_driving_cell.*$} $held_text line]} {
        error "views: the model's session still holds a driving cell: $line"
    }
    puts "views: model of $cell_corner without the SDC's $::dropped_drivers set_driving_cell commands"
    set lib $views_dir/${design_name}_$cell_corner.lib
    write_timing_model -library_name ${design_name}_$cell_corner -cell_name $design_name $lib
    set lib_text [read [set handle [open $lib]]][close $handle]

    set voltage_map "  voltage_map (VDD, $supply_voltage);\n  voltage_map (VSS, 0.0);"
    if {![regsub {\n(\s*nom_voltage\s*:[^\n]*)\n} $lib_text "\n\\1\n$voltage_map\n" lib_text]} {
        error "views: no nom_voltage line in $lib"
    }
    foreach {net pg_type} {VDD primary_power VSS primary_ground} {
        set pg_pin "\\1pg_pin(\"$net\") {\n\\1  voltage_name : $net;\n\\1  pg_type : $pg_type;\n\\1}"
        if {![regsub "\n( *)pin\\(\"?$net\"?\\) \\{\[^{}\]*\\}" $lib_text "\n$pg_pin" lib_text]} {
            error "views: no plain pin $net in $lib"
        }
    }

    set handle [open $lib w]
    puts -nonewline $handle $lib_text
    close $handle
    exit
}

# ----------------------------------------------------------------------------
# Constraints, netlists and abstract
# ----------------------------------------------------------------------------

# These come from the slow corner, at which the block is signed off. The
# SDC is written as the timer holds it, so the port budgets are numbers
# against a reference register and nothing is sourced.
write_sdc -no_timestamp -digits 4 $views_dir/$design_name.$mode.sdc

if {$mode eq "func"} {
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $views_dir/$design_name.v
    write_verilog -include_pwr_gnd $views_dir/${design_name}_power.v
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.abstract.lef
}

# ----------------------------------------------------------------------------
# Pins left open
# ----------------------------------------------------------------------------

# The abstract writer obstructs every occupied layer over the whole
# outline, over the pins too, which hides the supply straps from the chip's
# TopVia2 and leaves the edge pins to how each chip router reads an
# overlap. On each layer the obstruction is redrawn as the outline less
# every pin shape on that layer grown by the layer's spacing, so the chip
# can drop vias anywhere along a strap, reach each signal pin from outside
# the edge, and no chip metal comes closer to a pin than the rule.
if {$mode ne "func"} {
    exit
}
set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

set keep_out [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] ni $obstruction_layers} {
                continue
            }
            set spacing [$layer getSpacing]
            dict lappend keep_out [$layer getName] [list \
                [expr {max(0, [$box xMin] - [$die xMin] - $spacing)}] \
                [expr {max(0, [$box yMin] - [$die yMin] - $spacing)}] \
                [expr {min($width, [$box xMax] - [$die xMin] + $spacing)}] \
                [expr {min($height, [$box yMax] - [$die yMin] + $spacing)}]]
        }
    }
}
foreach layer {TopMetal1 Metal2 Metal3} {
    if {![dict exists $keep_out $layer]} {
        error "views: no pin shape on $layer"
    }
}

# Outline less the grown pins, one column at a time
proc outline_less {boxes} {
    set columns [list 0 $::width]
    foreach box $boxes {
        lappend columns [lindex $box 0] [lindex $box 2]
    }
    set columns [lsort -integer -unique $columns]
    set obstruction {}
    foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box x_low y_low x_high y_high
            if {$x_low <= $left && $x_high >= $right} {
                lappend spans [list $y_low $y_high]
            }
        }
        set bottom 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y_low y_high
            if {$y_low > $bottom} {
                lappend obstruction [list $left $bottom $right $y_low]
            }
            set bottom [expr {max($bottom, $y_high)}]
        }
        if {$bottom < $::height} {
            lappend obstruction [list $left $bottom $right $::height]
        }
    }
    return $obstruction
}

# ----------------------------------------------------------------------------
# Antenna values of the pins
# ----------------------------------------------------------------------------

# The abstract writer gives the pins no antenna values, so a chip's antenna
# check and repair see no gate behind an input and no diffusion behind an
# output, and a long chip net into the block can break the rule in the GDS
# while the check passes. Each signal pin gets, in the kit's own terms:
#   ANTENNAGATEAREA           the gate area of every cell input on its net
#   ANTENNADIFFAREA           the diffusion of every cell output on its net,
#                             the block's antenna diodes included
#   ANTENNAPARTIALMETALAREA   the block's own wire on its net, a layer each
# Gate and diffusion areas come from the kit's cell and SRAM abstracts. The
# partial metal areas add up the wire segments' rectangles, so where two
# overlap at a bend their overlap counts twice (the figure errs high). The
# cut areas of the block's vias are not written.
proc value_or_zero {table args} {
    return [expr {[dict exists $table {*}$args] ? [dict get $table {*}$args] : 0.0}]
}
proc kit_pin_antenna {files} {
    set table [dict create]
    foreach file $files {
        set handle [open $file r]
        set macro ""
        set pin ""
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
                set pin ""
            } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
                set pin ""
            } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
                dict set table $macro/$pin $kind [expr {[value_or_zero $table $macro/$pin $kind] + $value}]
            }
        }
        close $handle
    }
    if {![dict size $table]} {
        error "views: no antenna values in $files"
    }
    return $table
}
set kit_antenna [kit_pin_antenna [concat [list $cell_lef] $kit_macro_lefs]]

set pin_antenna [dict create]
set antenna_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "views: port [$bterm getName] has no net"
    }
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set key [[$mterm getMaster] getName]/[$mterm getName]
        if {![dict exists $kit_antenna $key]} {
            error "views: the kit gives $key, on the net of port [$bterm getName], no antenna value"
        }
        set values [dict get $kit_antenna $key]
        set gate      [expr {$gate + [value_or_zero $values GATE]}]
        set diffusion [expr {$diffusion + [value_or_zero $values DIFF]}]
    }
    set metal [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths  [odb::dbWirePathItr]
        set path   [odb::dbWirePath]
        set step   [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                set layer [[$step cget -layer] getName]
                dict set metal $layer [expr {[value_or_zero $metal $layer] + \
                    [ord::dbu_to_microns [$shape getDX]] * [ord::dbu_to_microns [$shape getDY]]}]
            }
        }
    }
    set lines {}
    foreach layer [lsort [dict keys $metal]] {
        lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" [dict get $metal $layer] $layer]
    }
    if {$diffusion > 0} {
        lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
    }
    if {$gate > 0} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;"
        lappend lines [format "      ANTENNAGATEAREA %.4f ;" $gate]
    }
    set direction [$bterm getIoType]
    if {$direction eq "INPUT" && $gate <= 0 || $direction eq "OUTPUT" && $diffusion <= 0} {
        error "views: port [$bterm getName] ($direction) has no [expr {$direction eq "INPUT" ? "gate" : "diffusion"}] on its net"
    }
    dict set pin_antenna [$bterm getName] $lines
    incr antenna_pins
}
puts "views: antenna values for $antenna_pins signal pins"

# Ports that source a clock of the SDC are written USE CLOCK, so that a
# chip's tools treat them as clock pins without the SDC.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[llength [get_ports -quiet [get_full_name $source]]]} {
            lappend clock_ports [get_full_name $source]
        }
    }
}
if {![llength $clock_ports]} {
    error "views: no clock of the SDC has a port for its source"
}
puts "views: clock pins [lsort -unique $clock_ports]"

# Abstract with its obstructions replaced and the pins' antenna values added
set source_handle [open $views_dir/$design_name.abstract.lef r]
set lef_handle    [open $views_dir/$design_name.lef w]
set section ""
set lef_pin ""
set antenna_written 0
while {[gets $source_handle line] >= 0} {
    if {[regexp {^  PIN\s+(\S+)\s*$} $line -> lef_pin]} {
    } elseif {$lef_pin ne "" && [regexp {^\s*USE\s+SIGNAL\s*;} $line] && [dict exists $pin_antenna $lef_pin]} {
        if {$lef_pin in $clock_ports} {
            regsub {SIGNAL} $line CLOCK line
        }
        puts $lef_handle $line
        foreach antenna_line [dict get $pin_antenna $lef_pin] {
            puts $lef_handle $antenna_line
        }
        incr antenna_written
        set lef_pin ""
        continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obstruction
    } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set section [expr {$layer in $obstruction_layers ? "skip" : "obstruction"}]
    } elseif {$section ne "" && [regexp {^\s*END\s*$} $line]} {
        foreach layer $obstruction_layers {
            puts $lef_handle "    LAYER $layer ;"
            set boxes [expr {[dict exists $keep_out $layer] ? [dict get $keep_out $layer] : {}}]
            foreach box [outline_less $boxes] {
                puts $lef_handle "     RECT  [join [lmap value $box {format %.3f [ord::dbu_to_microns $value]}]] ;"
            }
        }
        set section ""
    }
    if {$section ne "skip"} {
        puts $lef_handle $line
    }
}
close $source_handle
close $lef_handle
if {$antenna_written != $antenna_pins} {
    error "views: antenna values written for $antenna_written of $antenna_pins signal pins"
}
file delete $views_dir/$design_name.abstract.lef
