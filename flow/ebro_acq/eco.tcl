# ============================================================================
# eco.tcl    Ebro-ACQ repairs on the routed database
# ============================================================================

# final.tcl sources this file. eco_repair is the closing ECO on extracted
# timing; eco_electrical is a second round that final.tcl runs only when
# the ECO's result, extracted again, still breaks a slew, load or fanout
# limit.

set block [ord::get_db_block]

# The ECO's own buffers are sg13g2_buf_4 and larger. Its repairs judge a
# rerouted net on global-route estimates, which run short of the routed
# wire: in run close-2 a fanout repair put an sg13g2_buf_2 on 850 um of a
# capture bank's write address, and the extracted slew was 0.768 ns against
# 0.595 ns.
set eco_dont_use_cells [concat $repair_dont_use_cells {sg13g2_buf_2}]

# ----------------------------------------------------------------------------
# Edit and reroute
# ----------------------------------------------------------------------------

# Cell masters and places before an edit; fillers out; unchanged cells
# locked, so that only new and resized cells move when the rows are
# legalized.
proc eco_begin {} {
    set ::eco_before [dict create]
    foreach inst [$::block getInsts] {
        dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    remove_fillers
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    set_routing_layers -signal [join $::signal_layers -] -clock Metal4-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    global_route -start_incremental
}

# Legalize, then give every net on a new, resized or moved cell new wires,
# and the nets in extra too. Clock nets keep theirs unless a pin on them
# changed or they are in extra.
proc eco_finish {tag {extra {}}} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_before $name] ||
            [lindex [dict get $::eco_before $name] 0] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    set touched [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net $extra {
        dict set touched [$net getName] $net
    }

    # The clock trunk is routed again in every round, from new guides. Held
    # as the routing stage left them, its wires were ripped up by this
    # route wherever a repaired region held a violation and routed again
    # in pieces that were not joined: two to four trunk nets open after
    # every closing ECO of runs close-4 to close-8, which the open-net
    # round had to route again. Routed afresh in the same session as the
    # repairs, the trunk nets of that round were joined at once. Moving one
    # load off each net and back marks it for the incremental global route.
    set trunk 0
    foreach net [$::block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
                break
            }
        }
        dict set touched [$net getName] $net
        incr trunk
    }
    if {$trunk == 0} {
        error "eco: $tag, no trunk net with its non-default rule to route again"
    }
    puts "eco: $tag, $trunk trunk nets routed again from new guides"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $tag, [dict size $touched] nets routed again"

    global_route -end_incremental
    global_connect

    # The trunk nets keep their non-default rule through this route. Their
    # widths are read back from the final DEF by trunk_widths.py.
    detailed_route \
        -or_seed 42 -verbose 1 \
        -output_drc $::build_dir/reports/9_final_drc_$tag.rpt
    report_unwired_nets $tag

    # Rerouted nets can break an antenna ratio again: in run close-3 one
    # rerouted net reached 247 against 200 on Metal4. Each round adds diodes
    # where the fillers were and routes again, as the routing stage does.
    set rounds 6
    for {set round 1} {1} {incr round} {
        set violations [check_antennas -report_file $::build_dir/reports/9_final_antenna_${tag}_$round.rpt]
        puts "eco: $tag, antenna round $round, $violations nets in violation"
        if {$violations == 0} {
            break
        }
        if {$round == $rounds} {
            puts "eco: $tag, $violations nets left in antenna violation after $rounds rounds, for sign-off to list"
            break
        }
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
        global_connect
        detailed_route \
            -or_seed 42 -verbose 1 \
            -output_drc $::build_dir/reports/9_final_drc_$tag.rpt
        report_unwired_nets "$tag, antenna round $round"
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}

# ----------------------------------------------------------------------------
# Route checks
# ----------------------------------------------------------------------------

# Nets with two or more pins and no wires after a detailed route
proc report_unwired_nets {step} {
    set names {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" ||
            [$net getITermCount] + [$net getBTermCount] < 2} {
            continue
        }
        lappend names [$net getName]
    }
    puts "eco: $step, [llength $names] nets without wires after the detailed route: [lrange $names 0 9]"
}

# ----------------------------------------------------------------------------
# Closing ECO
# ----------------------------------------------------------------------------

proc eco_repair {} {
    eco_begin
    set_dont_use $::eco_dont_use_cells
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -repair_tns $::repair_tns_percent -max_buffer_percent 1
    unset_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    repair_timing -hold -hold_margin 0.05

    # Hold buffers can leave a long net on a weak driver, so slew and load
    # are repaired again after hold, with the ECO's own buffers.
    set_dont_use $::eco_dont_use_cells
    repair_design -slew_margin 10 -cap_margin 10
    eco_finish repair
}

# ----------------------------------------------------------------------------
# Clock feeders at the end of the tree
# ----------------------------------------------------------------------------

# The tree step feeds a leaf gate far from its tree net through an
# sg13g2_buf_8 (clock_feeder_*). On the extracted route of run fx-9 two
# timing datapath gates, fed over about 550 um, ended the tree at 2.596 ns,
# 0.047 ns after every other leaf, and the grounded-fill estimate read
# 2.602 ns against the insertion target of 2.6 ns. A feeder whose subtree
# ends within feeder_window_ns of the block's latest clk_core sink takes
# sg13g2_buf_16. Resizing those two on fx-9's extracted route moved their
# flops 0.059 ns earlier and the timing region's next leaf 0.010 ns later.
set feeder_window_ns 0.03

proc clk_core_arrival {pin} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp { clk_core \^ \(clock prop\)} [$path tag]]} {
            lappend found [$path arrival]
        }
    }
    $paths finish
    return [expr {[llength $found] ? [tcl::mathfunc::max {*}$found] * 1e9 : -1.0}]
}

# Latest clk_core arrival at the sinks below a clock net
proc subtree_latest {net} {
    set latest -1.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set latest [expr {max($latest, [subtree_latest [$output getNet]])}]
                }
            }
            continue
        }
        set pin [sta::find_pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
        if {$pin ne ""} {
            set latest [expr {max($latest, [clk_core_arrival $pin])}]
        }
    }
    return $latest
}

proc eco_clock_feeders {} {
    sta::worst_slack_cmd max
    set feeders [lmap inst [$::block getInsts] {
        if {![string match clock_feeder_* [$inst getName]]} continue
        set inst
    }]
    if {![llength $feeders]} {
        error "eco: no clock feeders in the database"
    }
    set block_latest -1.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
                continue
            }
            if {![$master isBlock] && ![regexp {^sg13g2_s?df} [$master getName]]} {
                continue
            }
            set pin [sta::find_pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
            if {$pin ne ""} {
                set block_latest [expr {max($block_latest, [clk_core_arrival $pin])}]
            }
        }
    }
    set late {}
    foreach inst $feeders {
        set latest [subtree_latest [[$inst findITerm X] getNet]]
        if {$latest >= $block_latest - $::feeder_window_ns} {
            lappend late [list $inst $latest]
        }
    }
    puts [format "eco: latest clk_core sink %.3f ns, %d of %d clock feeders end within %.3f ns of it" \
        $block_latest [llength $late] [llength $feeders] $::feeder_window_ns]
    if {![llength $late]} {
        return 0
    }
    eco_begin
    foreach entry $late {
        lassign $entry inst latest
        puts [format "eco: %s (%s, subtree ends %.3f ns) -> sg13g2_buf_16" [$inst getName] [[$inst getMaster] getName] $latest]
        replace_cell [$inst getName] sg13g2_buf_16
    }
    eco_finish clock
    return 1
}

# ----------------------------------------------------------------------------
# Antenna diodes for the stricter reading
# ----------------------------------------------------------------------------

# The router's antenna check counts a driver's diffusion that only a higher
# metal joins, and the stricter reading of the kit's deck (make
# antenna-strict) does not. On run fx-10's filled stream that reading put
# six gates of three cells at ratios of 200.1 to 200.5 against 200, which
# the router's check passed. Each signal input net of those cells gets an
# sg13g2_antennanp beside the cell. The list belongs to this route (the
# final stage starts from the routing stage's database of runs fx-7 to
# fx-10), so the stage fails if a cell is missing.
set strict_antenna_cells {_154854_ place23184 _162746_}

proc eco_strict_antenna {} {
    eco_begin
    set added 0
    foreach name $::strict_antenna_cells {
        set cell [$::block findInst $name]
        if {$cell eq "NULL"} {
            error "eco: no cell $name for the stricter antenna reading"
        }
        lassign [$cell getLocation] x y
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            set diode [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_antennanp] eco_strict_antenna_[incr added]]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect [$iterm getNet]
            puts "eco: diode eco_strict_antenna_$added on [[$iterm getNet] getName] at $name/[[$iterm getMTerm] getName]"
        }
    }
    if {$added == 0} {
        error "eco: no signal input on the cells for the stricter antenna reading"
    }
    eco_finish strict_antenna
    return $added
}

# ----------------------------------------------------------------------------
# Repeaters on long nets to SRAM inputs
# ----------------------------------------------------------------------------

# Sign-off's extraction leaves out the fill, which adds capacitance to
# every wire. On run fx-10 the grounded-fill estimate read capture bank 2's
# A_DIN[5] at 0.683 ns against the SRAM Liberty's max_transition of
# 0.5952 ns (slow corner) where the final extraction read 0.593 ns, and
# the final extraction's fast corner read 0.380 ns against 0.38 ns. Its net
# ran about 1.6 mm from a wire buffer in the channel above the bank, round
# the bank's far side, to the pin on its lower edge: the wire, not the
# driver, set the slew, and run fx-11, which gave that driver
# sg13g2_buf_16, read 0.396 ns at the fast corner after the net was routed
# again. A net whose slew at an SRAM input reaches sram_slew_fraction of the
# slow corner's limit (the fill added 15% on fx-10's worst pin, and the
# fast corner's share of its limit was the same as the slow corner's) is
# cut by an sg13g2_buf_8 at the point of its routed wire farthest from both
# its driver and that pin (the largest of the smaller Manhattan distance to
# the two). The repeater takes the net's loads that lie nearer the pin
# than the driver, and the driver keeps the rest.
set sram_slew_limit_ns 0.5952
set sram_slew_fraction 0.8

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points of a net's routed wire, in database units
proc wire_points {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            lappend points [lrange [$decoder getPoint] 0 1]
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $points
}

# SRAM input pins at or over the fraction of the limit, by net name
proc sram_slew_pins {} {
    sta::worst_slack_cmd max
    set found [dict create]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [sta::find_pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
            if {$pin eq ""} {
                error "eco: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
            }
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew >= $::sram_slew_fraction * $::sram_slew_limit_ns} {
                puts [format "eco: %s at %.3f ns, %.0f%% of %.4f ns" [get_full_name $pin] $slew \
                    [expr {100.0 * $slew / $::sram_slew_limit_ns}] $::sram_slew_limit_ns]
                dict lappend found [[$iterm getNet] getName] $iterm
            }
        }
    }
    return $found
}

proc eco_sram_repeaters {} {
    set nets [sram_slew_pins]
    puts [format "eco: %d nets to SRAM inputs at or over %.0f%% of the slew limit" \
        [dict size $nets] [expr {100 * $::sram_slew_fraction}]]
    if {![dict size $nets]} {
        return 0
    }
    eco_begin
    set added 0
    dict for {name iterms} $nets {
        set net [$::block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco: net $name to an SRAM input has no driving cell"
        }
        lassign [iterm_centre $driver] dx dy
        lassign [iterm_centre [lindex $iterms 0]] px py
        set best {}
        set best_distance -1
        foreach point [wire_points $net] {
            lassign $point x y
            set distance [expr {min(abs($x - $dx) + abs($y - $dy), abs($x - $px) + abs($y - $py))}]
            if {$distance > $best_distance} {
                set best $point
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "eco: net $name to an SRAM input has no routed wire"
        }
        set repeater_name eco_sram_repeater_[incr added]
        set repeater [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_8] $repeater_name]
        $repeater setLocation {*}$best
        $repeater setPlacementStatus PLACED
        set out [odb::dbNet_create $::block ${repeater_name}_out]
        set moved {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [iterm_centre $iterm] x y
            if {abs($x - $px) + abs($y - $py) < abs($x - $dx) + abs($y - $dy)} {
                lappend moved $iterm
            }
        }
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $out
        }
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $out
        puts [format "eco: %s (sg13g2_buf_8) on %s at %.1f, %.1f um, %d um from driver and pin; it takes %d loads: %s" \
            $repeater_name $name [ord::dbu_to_microns [lindex $best 0]] [ord::dbu_to_microns [lindex $best 1]] \
            [expr {round([ord::dbu_to_microns $best_distance])}] [llength $moved] \
            [join [lmap iterm $moved {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] ", "]]
    }
    eco_finish sram_repeater
    return $added
}

# ----------------------------------------------------------------------------
# Electrical round on extracted parasitics
# ----------------------------------------------------------------------------

# Pins over a slew, load or fanout limit at either corner, as
# report_check_types lists them on the parasitics read. (OpenROAD's
# max_fanout_violation_count crashed in this session on run close-2's
# database, so the report is read instead.)
proc limit_violations {} {
    set names [dict create]
    foreach corner {slow fast} {
        utl::redirectStringBegin
        report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner
        set text [utl::redirectStringEnd]
        foreach line [split $text "\n"] {
            if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(?:[-0-9.]+\s+)?\(VIOLATED\)} $line -> name]} {
                dict set names $name 1
            } elseif {[string match *VIOLATED* $line]} {
                error "eco: unread line of the limit report: '$line'"
            }
        }
    }
    return [dict keys $names]
}

# Driver pins of the nets that break a slew, load or fanout limit
proc electrical_drivers {} {
    set drivers [dict create]
    foreach name [limit_violations] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "eco: no pin '$name' from the limit report"
        }
        set net [$pin net]
        if {$net eq "NULL"} {
            error "eco: pin '$name' on no net"
        }
        set found 0
        set pins [$net pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {[$other is_driver]} {
                dict set drivers [get_full_name $other] $other
                set found 1
            }
        }
        $pins finish
        if {!$found} {
            error "eco: no driver on the net of '$name'"
        }
    }
    return [dict values $drivers]
}

# The strongest master of a driver's family (the same name up to its drive
# suffix), or "" when the driver is the strongest already
proc stronger_master {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
        return ""
    }
    set best ""
    set best_drive $drive
    foreach cell [get_lib_cells */${family}_*] {
        set name [get_name $cell]
        if {[regexp "^[string map {. \\.} $family]_(\\d+)\$" $name -> size] && $size > $best_drive &&
            [lsearch -exact $::dont_use_cells $name] < 0} {
            set best $name
            set best_drive $size
        }
    }
    return $best
}

# Each driver of a net that breaks a limit takes the strongest master of
# its family. A hold delay cell, or a driver that is the strongest already,
# gets an sg13g2_buf_8 beside it that takes over its net instead: a buffer
# in a delay cell's place would lose the delay that it was put there for,
# and the delay cell then drives only the buffer's input. In run close-5 a
# hold delay cell on a scan input beside capture bank 1 drove 0.33 pF of
# routed wire against its limit of 0.30 pF. A fanout miss (antenna diodes
# count as loads here) is then mended by repair_design with the ECO's own
# buffers.
proc eco_electrical {} {
    set drivers [electrical_drivers]
    puts "eco: [llength $drivers] drivers on nets over a limit on extracted parasitics"
    if {![llength $drivers]} {
        return 0
    }
    eco_begin
    set added 0
    foreach pin $drivers {
        set inst [$pin instance]
        set master [get_name [$inst cell]]
        set stronger [expr {[string match sg13g2_dlygate* $master] ? "" : [stronger_master $master]}]
        if {$stronger ne ""} {
            replace_cell [get_full_name $inst] $stronger
            puts "eco: [get_full_name $inst] $master -> $stronger"
            continue
        }
        set cell [$::block findInst [get_full_name $inst]]
        set output [$cell findITerm [get_name [$pin port]]]
        if {$cell eq "NULL" || $output eq "NULL"} {
            error "eco: no database pin for [get_full_name $pin]"
        }
        set net [$output getNet]
        set name eco_drive_[incr added]
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_8] $name]
        $buffer setLocation {*}[$cell getLocation]
        $buffer setPlacementStatus PLACED
        set inner [odb::dbNet_create $::block ${name}_in]
        $output disconnect
        $output connect $inner
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
        puts "eco: [get_full_name $pin] ($master) now drives $name (sg13g2_buf_8)"
    }
    set_dont_use $::eco_dont_use_cells
    repair_design -slew_margin 10 -cap_margin 10
    eco_finish electrical
    return 1
}

# ----------------------------------------------------------------------------
# Open nets
# ----------------------------------------------------------------------------

# Nets that the extraction of the ECO's result finds open lose their wires
# and are routed again. In run close-4 the ECO's route left four trunk nets
# open near the split point (clock_trunk_spine_1_out and three branch nets),
# which sign-off's parasitics check found. Disconnecting and connecting one
# load marks each net for the incremental global route, so that it gets new
# guides.
proc eco_reroute {names} {
    eco_begin
    set nets {}
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net '$name' to route again"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
                break
            }
        }
        lappend nets $net
    }
    eco_finish reroute $nets
}
