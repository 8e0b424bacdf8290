# ============================================================================
# gating_estimate.tcl    Clock tree and flop clock power, net by net
# ============================================================================

proc fail {message} {
    puts "FAIL gating_estimate: $message"
    exit 1
}

foreach name {ESTIMATE_DB POWER_RUN ESTIMATE_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set power_run $::env(POWER_RUN)
foreach path [list $::env(ESTIMATE_DB) $power_run/power/power.tcl $power_run/power/ports.sdc] {
    if {![file isfile $path]} {
        fail "missing file $path"
    }
}

# ----------------------------------------------------------------------------
# Views of the sign-off power run
# ----------------------------------------------------------------------------

set handle [open $power_run/power/power.tcl]
set power_script [read $handle]
close $handle
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $power_script -> library_list]
    || ![regexp -line {^set ::so::annotate "([^"]+)"$} $power_script -> activity_file]} {
    fail "$power_run/power/power.tcl: no library list or activity file"
}
set spef_file $power_run/parasitics/typ_1p20V_25C.spef
regexp -line {^set ::so::spef "([^"]+)"$} $power_script -> spef_file

foreach library [regexp -all -inline {"[^"]+"} $library_list] {
    read_liberty [string trim $library "\""]
}
read_db $::env(ESTIMATE_DB)
if {[file isfile $spef_file]} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
    read_spef $spef_file
    sta::set_path_divider /
    puts "parasitics $spef_file"
} else {
    puts "parasitics none, wire load from the database estimate"
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_run/power/ports.sdc
if {![file isfile $activity_file]} {
    fail "missing file $activity_file"
}
namespace eval ::so {}
source $activity_file

# ----------------------------------------------------------------------------
# Every instance's power
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]
set totals {0.0 0.0 0.0}
set logic_energy 0.0
set logic_toggles 0.0
set logic_masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_a21oi_1 sg13g2_o21ai_1}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set instance($name) $inst
    set figures [sta::instance_power $inst $scene]
    set power($name) $figures
    set totals [list [expr {[lindex $totals 0] + [lindex $figures 0]}] \
                     [expr {[lindex $totals 1] + [lindex $figures 1]}] \
                     [expr {[lindex $totals 2] + [lindex $figures 2]}]]
    if {[get_property $inst ref_name] in $logic_masters} {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin direction] eq "output"} {
                set logic_toggles [expr {$logic_toggles + [lindex [get_property $pin activity] 0]}]
            }
        }
        set logic_energy [expr {$logic_energy + [lindex $figures 0] + [lindex $figures 1]}]
    }
}

# ----------------------------------------------------------------------------
# Clock networks from the functional clock ports
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set out [open $::env(ESTIMATE_OUT) w]
puts $out "total\t[join $totals \t]"

proc output_density {name pin_name} {
    foreach pin [get_pins -of_objects $::instance($name)] {
        if {[get_property $pin lib_pin_name] eq $pin_name} {
            return [lindex [get_property $pin activity] 0]
        }
    }
    return 0.0
}

set pending {}
foreach port {clk_core clk_smp} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no net on the port $port"
    }
    lappend pending [$bterm getNet]
}
set sinks {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net_name [string map {\\ {}} [$net getName]]
    if {[info exists seen($net_name)]} {
        continue
    }
    set seen($net_name) 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_s?df} $master] || [regexp {^RM_IHPSG13_} $master]} {
            if {$pin_name in {CLK A_CLK B_CLK}} {
                lappend sinks [list $name $master $pin_name $net_name]
            }
            continue
        }
        if {[info exists visited($name)]} {
            continue
        }
        set visited($name) 1
        set out_net -
        set out_pin -
        foreach other [$inst getITerms] {
            if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
                set out_net [string map {\\ {}} [[$other getNet] getName]]
                set out_pin [[$other getMTerm] getName]
                lappend pending [$other getNet]
            }
        }
        set density [expr {$out_pin eq "-" ? 0.0 : [output_density $name $out_pin]}]
        puts $out "cell\t$name\t$master\t$pin_name\t$net_name\t$out_net\t$density\t[join [lrange $power($name) 0 2] \t]"
    }
}

# ----------------------------------------------------------------------------
# Clock pin power of every flop
# ----------------------------------------------------------------------------

# Each flop is computed again with every pin but its clock held still, which
# leaves the internal power that its clock pin draws. The duties are read
# before any pin is set, because reading an activity after a change
# propagates the activities of the whole design again.
set held {}
foreach sink $sinks {
    lassign $sink name master
    if {[regexp {^sg13g2_} $master]} {
        foreach pin [get_pins -of_objects $instance($name)] {
            if {[get_property $pin lib_pin_name] ne "CLK"} {
                lappend held $pin [lindex [get_property $pin activity] 1]
            }
        }
    }
}
foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0 $duty
}
foreach sink $sinks {
    lassign $sink name master pin_name net_name
    set clock_internal 0.0
    if {[regexp {^sg13g2_} $master]} {
        set clock_internal [lindex [sta::instance_power $instance($name) $scene] 0]
    }
    puts $out "sink\t$name\t$master\t$pin_name\t$net_name\t$clock_internal\t[join [lrange $power($name) 0 2] \t]"
}

# ----------------------------------------------------------------------------
# Gate and enable energies
# ----------------------------------------------------------------------------

# The regional gate of the equalizer stands in for a leaf gate: its internal
# energy is taken per toggle of each pin alone, with the others held still.
set gate u_gate_equalizer.u_cell
if {![info exists instance($gate)]} {
    fail "no clock gate $gate"
}
foreach pin [get_pins -of_objects $instance($gate)] {
    set gate_pin([get_property $pin lib_pin_name]) $pin
    set gate_activity([get_property $pin lib_pin_name]) [get_property $pin activity]
}
set gclk_density [lindex $gate_activity(GCLK) 0]
puts $out "energy\tgate_net\t[expr {[lindex $power($gate) 1] / $gclk_density}]"

proc gate_internal {clock enable output} {
    foreach {pin setting} [list CLK $clock GATE $enable GCLK $output SCE {0 0}] {
        sta::set_power_pin_activity $::gate_pin($pin) {*}$setting
    }
    return [lindex [sta::instance_power $::instance($::gate) $::scene] 0]
}
set rate 1e8
set clock_alone [gate_internal [list $rate 0.5] {0 0} {0 0}]
set clock_passed [gate_internal [list $rate 0.5] {0 1} [list $rate 0.5]]
set enable_alone [gate_internal {0 0} [list $rate 0.5] {0 0}]
puts $out "energy\tgate_clock\t[expr {$clock_alone / $rate}]"
puts $out "energy\tgate_output\t[expr {($clock_passed - $clock_alone) / $rate}]"
puts $out "energy\tgate_enable\t[expr {$enable_alone / $rate}]"
set clock_pin [get_lib_pins */sg13g2_slgcp_1/CLK]
puts $out "capacitance\tgate_clock\t[expr {[get_property [lindex $clock_pin 0] capacitance] * 1e-12}]"
if {$logic_toggles <= 0} {
    fail "no toggles on the outputs of [join $logic_masters {, }]"
}
puts $out "energy\tlogic\t[expr {$logic_energy / $logic_toggles}]"
close $out
puts "PASS gating_estimate: [llength $sinks] clock sinks, [array size visited] clock cells, total [format %.3f [expr {([lindex $totals 0] + [lindex $totals 1] + [lindex $totals 2]) * 1e3}]] mW"
