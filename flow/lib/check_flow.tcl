# ============================================================================
# check_flow.tcl    Constraint, macro and supply checks on a placed block
# ============================================================================

source flow/lib/open.tcl
read_db $::env(CHECK_DB)
read_libraries

set mode     $::env(MODE)
set block    [ord::get_db_block]
set failures 0

proc verdict {name passed text} {
    puts [format "%-6s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Any warning or error while the SDC is read means a name or an exception
# that found no object.
utl::redirectStringBegin
set read_failed [catch {read_sdc $::env(MODE_SDC)} read_error]
set read_log [utl::redirectStringEnd]
set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR|Error|Warning).*$} $read_log]
if {$read_failed} {
    lappend complaints $read_error
}
verdict sdc/$mode [expr {![llength $complaints]}] "[llength $complaints] complaints reading $::env(MODE_SDC)"
foreach line $complaints {
    puts "       $line"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# Scan pins that no chain drives yet are left out and counted. The clock
# pins of the spare flops are tied low, so they are left out and counted
# as well.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_log [utl::redirectStringEnd]

set open_scan_pins 0
set spare_clock_pins 0
set unclocked_pins 0
set unconstrained {}
set unparsed {}
foreach line [split $setup_log "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^Warning: There (?:are|is) \d+ unconstrained endpoints?\.$} $line]} {
        continue
    }
    if {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> unclocked_pins]} {
        continue
    }
    if {[regexp {^  spare_\d+_\d+_dff_\d+/CLK$} $line]} {
        incr spare_clock_pins
        continue
    }
    if {[regexp {^  (\S+)/(SCD|SCE)$} $line -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst ne "NULL" && [[$inst findITerm $pin_name] getNet] eq "NULL"} {
            incr open_scan_pins
            continue
        }
    }
    if {[regexp {^  (\S+)$} $line -> pin_name]} {
        lappend unconstrained $pin_name
        continue
    }
    lappend unparsed $line
}
if {$unclocked_pins != $spare_clock_pins} {
    lappend unparsed "$unclocked_pins unclocked register pins, of which $spare_clock_pins are spare flop clocks"
}
verdict endpoints/$mode [expr {![llength $unconstrained] && ![llength $unparsed]}] \
    "[llength $unconstrained] unconstrained, [llength $unparsed] other findings, $open_scan_pins scan pins not stitched yet, $spare_clock_pins spare flop clocks tied"
foreach line [concat [lrange $unconstrained 0 19] $unparsed] {
    puts "       $line"
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set core  [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend illegal "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend illegal "$name is off the manufacturing grid"
    }
    set symmetry [expr {[$master getSymmetryX] && [$master getSymmetryY]}]
    if {!$symmetry && [$inst getOrient] ne "R0"} {
        lappend illegal "$name has orientation [$inst getOrient] against its symmetry"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
verdict macros [expr {[llength $macros] && ![llength $illegal]}] "[llength $macros] macros, [llength $illegal] illegal"
foreach line $illegal {
    puts "       $line"
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
        lappend loose "$net_name has no block pin"
    } elseif {[catch {check_power_grid -net $net_name -floorplanning} grid_error]} {
        lappend loose "$net_name: $grid_error"
    }
}
verdict supplies [expr {![llength $loose]}] "[llength $loose] unconnected supply pins or nets"
foreach line [lrange $loose 0 19] {
    puts "       $line"
}

if {$failures} {
    puts "check_flow $mode: $failures checks failed"
    exit 1
}
puts "check_flow $mode: every check passed"
