# ============================================================================
# fill_bound.tcl    Timing with worst-case metal fill beside every wire
# ============================================================================

# An upper bound: grounded fill on both sides of every routed wire, at the
# kit's keep-out, as if no drawn neighbour stood closer.
source flow/lib/open.tcl
set ::clock_tree_built 1

set corner      [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode        [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set fill_db     [expr {[info exists ::env(FILL_DB)] ? $::env(FILL_DB) : "$build_dir/9_final.odb"}]
set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : ""}]
set rules       [expr {[info exists ::env(FILL_RULES)] ? $::env(FILL_RULES) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules"}]
set fill_macros $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/macros
set work_dir    $build_dir/fill_bound
set report_dir  $build_dir/reports/fill_bound
file mkdir $work_dir $report_dir

proc fail {message} {
    puts "FAIL fill bound: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Corner and parasitics
# ----------------------------------------------------------------------------

# The fill takes the corner's scale of the extracted capacitance, as the
# SPEF's unit line gives it to the drawn metal.
#                      cells             SRAMs             scale
set corner_table {
    slow            {  slow_1p08V_125C   slow_1p08V_125C   1.12  }
    fast            {  fast_1p32V_m40C   fast_1p32V_m55C   0.88  }
}
if {![dict exists $corner_table $corner] || $mode ni {func shift}} {
    fail "CORNER must be slow or fast and MODE func or shift, not '$corner' '$mode'"
}
lassign [dict get $corner_table $corner] cell_corner macro_corner scale

if {$signoff_out ne ""} {
    set spef $signoff_out/parasitics/$cell_corner.spef
} else {
    set spef [file rootname $fill_db]_$corner.spef
}
foreach needed [list $fill_db $spef $rules] {
    if {![file exists $needed]} {
        fail "$needed not found"
    }
}

read_db $fill_db
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$macro_corner.lib
}

# ----------------------------------------------------------------------------
# Routed length by layer
# ----------------------------------------------------------------------------

# Each segment and patch counts with its drawn extent along the wire, its
# end extensions included. Via pads are left out.
set lengths_file $work_dir/${mode}_${corner}_lengths.txt
set handle   [open $lengths_file w]
set paths    [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set shape    [odb::dbWirePathShape]
set wired    0
set unwired  {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unwired [$net getName]
        }
        continue
    }
    incr wired
    set length [dict create]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                continue
            }
            dict incr length [[$shape cget -layer] getName] [expr {max([$box getDX], [$box getDY])}]
        }
    }
    set rule [$net getNonDefaultRule]
    dict for {layer_name dbu} $length {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set width [$layer getWidth]
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
            set width [[$rule getLayerRule $layer] getWidth]
        }
        puts $handle [join [list [$net getName] $layer_name [$layer getRoutingLevel] \
            [ord::dbu_to_microns $width] [ord::dbu_to_microns $dbu]] \t]
    }
}
close $handle
if {!$wired} {
    fail "no routed wire in $fill_db"
}

# ----------------------------------------------------------------------------
# Added capacitance
# ----------------------------------------------------------------------------

set fill_spef $work_dir/${mode}_${corner}_fill.spef
set nets_file $report_dir/${mode}_${corner}_nets.txt
if {[catch {exec python3 flow/lib/fill_bound.py $rules $fill_macros $lengths_file $scale \
        $spef $fill_spef $nets_file 2>@ stderr} message]} {
    puts $message
    fail "fill_bound.py failed"
}
puts $message

set handle [open $nets_file]
set header {}
set leading {}
while {[gets $handle line] >= 0 && [llength $leading] < 50} {
    if {[string match "#*" $line]} {
        lappend header $line
    } elseif {[llength $line] == 3} {
        lappend leading [lrange $line 0 1]
    }
}
close $handle
if {![regexp {^# total_ff (\S+) nets (\d+)} [lindex $header end-1] -> total_ff net_count] || ![llength $leading]} {
    fail "$nets_file: no total or no net"
}
lassign [lindex $leading 0] largest_net largest_ff

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Latest clk_core rise at a pin in ns, "" where no clock arrives, and
# "other" where only another clock does, as the clock report reads it
proc latest_arrival {pin} {
    set found {}
    set other 0
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp { clk_core \^ \(clock prop\)} [$path tag]]} {
            lappend found [$path arrival]
        } elseif {[regexp {\(clock prop\)} [$path tag]]} {
            set other 1
        }
    }
    $paths finish
    if {![llength $found]} {
        return [expr {$other ? "other" : ""}]
    }
    return [expr {[tcl::mathfunc::max {*}$found] * 1e9}]
}

# Worst slacks, and in functional mode the clk_core insertion and skew
# over flops and SRAM clock pins, clock gates left out
proc figures {} {
    set result [dict create setup [worst_slack -max] hold [worst_slack -min]]
    if {$::mode ne "func"} {
        return $result
    }
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock clk_core] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            continue
        }
        set arrival [latest_arrival $pin]
        if {$arrival eq ""} {
            fail "no clk_core arrival at [get_full_name $pin]"
        }
        # Write ports of the capture banks, on clk_smp
        if {$arrival eq "other"} {
            continue
        }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
        fail "no clk_core arrival at its sinks"
    }
    set insertion [tcl::mathfunc::max {*}$arrivals]
    dict set result insertion $insertion
    dict set result skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
    return $result
}

# Wire capacitance of a net in pF as the timer sees it, and the latest
# arrival at its first load
proc probe {net_name} {
    set net [sta::find_net $net_name]
    if {$net eq "NULL" || $net eq ""} {
        fail "net $net_name not found by the timer"
    }
    utl::redirectStringBegin
    set failed [catch {report_net -digits 6 $net_name} message]
    set text [utl::redirectStringEnd]
    if {$failed} {
        fail "report_net $net_name: $message"
    }
    if {![regexp {Wire capacitance: (?:[0-9.e+-]+-)?([0-9.e+-]+)} $text -> wire_cap]} {
        fail "no wire capacitance in the report of $net_name: [string range $text 0 300]"
    }
    set arrival ""
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time] && abs($time) < 1e6} {
            set arrival $time
            break
        }
    }
    return [list $wire_cap $arrival]
}

proc read_parasitics {path} {
    utl::redirectStringBegin
    read_spef $path
    set complaints [regexp -all -line -inline {^.*WARNING.*$} [utl::redirectStringEnd]]
    if {[llength $complaints]} {
        fail "[llength $complaints] warnings reading $path, [lindex $complaints 0]"
    }
}

# ----------------------------------------------------------------------------
# Timing without and with the fill
# ----------------------------------------------------------------------------

# A load that the SDC sets is timed only once the SPEF is read again.
read_parasitics $spef
read_sdc constraints/$design_name.$mode.sdc
read_parasitics $spef
set without [figures]

# The probe is the net of most added capacitance that the timer gives an
# arrival, since the largest can be a constant in this mode.
set probe_net ""
foreach pair $leading {
    lassign $pair name added_ff
    lassign [probe $name] wire_before arrival_before
    if {$arrival_before ne ""} {
        lassign $pair probe_net probe_ff
        break
    }
}
if {$probe_net eq ""} {
    fail "none of the [llength $leading] nets of most added capacitance has an arrival"
}

read_parasitics $fill_spef
set with [figures]
lassign [probe $probe_net] wire_after arrival_after

# The added capacitance must reach the timer in full, and slow the net.
set expected [expr {$probe_ff * 1e-3 * $scale}]
set seen     [expr {$wire_after - $wire_before}]
set applied  [expr {abs($seen - $expected) <= 0.01 * $expected}]
set slower   [expr {$arrival_after ne "" && $arrival_after > $arrival_before}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines [list "fill bound of $fill_db, $mode mode, $cell_corner, parasitics $spef"]
lappend lines "" "Per-side capacitance of a wire beside grounded fill, from [file tail $rules]"
foreach line [lrange $header 0 end-2] {
    lappend lines [string range $line 2 end]
}
lappend lines "" [format "added capacitance   %10.3f pF over %d routed nets, corner scale %.2f" \
    [expr {$total_ff * 1e-3 * $scale}] $net_count $scale]
lappend lines [format "largest             %10.3f pF on %s" [expr {$largest_ff * 1e-3 * $scale}] $largest_net]
if {[llength $unwired]} {
    lappend lines [format "unrouted nets       %10d, first %s" [llength $unwired] [lrange $unwired 0 4]]
}
lappend lines "" [format "%-26s %10s %10s %10s" "figure, ns" without with change]
foreach {key label} {setup "worst setup slack" hold "worst hold slack" insertion "clk_core insertion" skew "clk_core skew"} {
    if {![dict exists $without $key]} {
        continue
    }
    set before [dict get $without $key]
    set after  [dict get $with $key]
    lappend lines [format "%-26s %10.3f %10.3f %+10.3f" $label $before $after [expr {$after - $before}]]
}
lappend lines "" [format "check on %s: wire %.5f to %.5f pF (%.5f expected), load arrival %.3f to %.3f ns" \
    $probe_net $wire_before $wire_after $expected $arrival_before $arrival_after]

set handle [open $report_dir/${mode}_${corner}.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {!$applied || !$slower} {
    fail "the added capacitance of $probe_net did not reach the timer"
}
puts "fill bound: $mode mode at $cell_corner reported"
