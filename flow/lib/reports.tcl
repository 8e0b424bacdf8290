# ============================================================================
# reports.tcl    Hand-off timing reports for one mode and corner
# ============================================================================

source flow/lib/open.tcl
set ::clock_tree_built 1

set corner      [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode        [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set final_db    [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/9_final.odb"}]
set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : ""}]
set estimate    [expr {[info exists ::env(FILL_ESTIMATE)] ? $::env(FILL_ESTIMATE) : ""}]
set report_dir  $build_dir/reports/[expr {$estimate ne "" ? [file tail $estimate] : "handoff"}]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Corner and parasitics
# ----------------------------------------------------------------------------

#                      cells             SRAMs
set corner_table {
    slow            {  slow_1p08V_125C   slow_1p08V_125C  }
    fast            {  fast_1p32V_m40C   fast_1p32V_m55C  }
}
if {![dict exists $corner_table $corner] || $mode ni {func shift}} {
    error "reports: CORNER must be slow or fast and MODE func or shift, not '$corner' '$mode'"
}
lassign [dict get $corner_table $corner] cell_corner macro_corner

# The grounded-fill extraction where it is given, sign-off's SPEF of this
# corner where a sign-off folder is given, else the final stage's nominal
# extraction.
if {$estimate ne ""} {
    set spef $estimate/parasitics/$cell_corner.spef
    set parasitics "the $cell_corner extraction with grounded fill in $estimate (an estimate)"
} elseif {$signoff_out ne ""} {
    set spef $signoff_out/parasitics/$cell_corner.spef
    set parasitics "sign-off's $cell_corner extraction in $signoff_out"
} else {
    set spef [file rootname $final_db].spef
    set parasitics "the nominal extraction [file tail $spef], not scaled to the corner"
}
if {![file exists $spef]} {
    error "reports: $spef not found"
}

read_db $final_db
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$macro_corner.lib
}
utl::redirectStringBegin
read_spef $spef
set complaints [regexp -all -line -inline {^.*WARNING.*$} [utl::redirectStringEnd]]
if {[llength $complaints]} {
    error "reports: [llength $complaints] warnings reading $spef, [lindex $complaints 0]"
}

# A load that the SDC sets is timed only once the SPEF is read again.
read_sdc constraints/$design_name.$mode.sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

# Ports grouped as the SDC groups them. Paths left over stay in the groups
# of their capturing clock.
set sample_in  {smp_data[*] smp_valid}
set config_in  {cfg_in_data[*] cfg_in_valid cfg_out_ready}
set config_out {cfg_in_ready cfg_out_data[*] cfg_out_valid}
set seed_in    {seed_ready}
set seed_out   {seed_data[*] seed_valid}
set scan_in    {scan_mode scan_en scan_in[*]}
set scan_out   {scan_out[*]}
set resets     {rst_core_n rst_smp_n}

group_path -name sample_in  -from [get_ports $sample_in]
group_path -name config_in  -from [get_ports $config_in]
group_path -name config_out -to   [get_ports $config_out]
group_path -name seed_in    -from [get_ports $seed_in]
group_path -name seed_out   -to   [get_ports $seed_out]
group_path -name scan_in    -from [get_ports $scan_in]
group_path -name scan_out   -to   [get_ports $scan_out]
group_path -name reset      -from [get_ports $resets]
set groups {sample_in config_in config_out seed_in seed_out scan_in scan_out reset}

if {$mode eq "func"} {
    group_path -name core_to_smp -from [get_clocks clk_core] -to [get_clocks clk_smp]
    group_path -name smp_to_core -from [get_clocks clk_smp] -to [get_clocks clk_core]
    set groups [concat {clk_core clk_smp clk_scan core_to_smp smp_to_core} $groups]
} else {
    set groups [concat {clk_scan} $groups]
}

# Worst path of a group, or of the paths to one pin, as slack, start and end
proc worst_path {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        return [list none . .]
    }
    set path [lindex $paths 0]
    return [list [format %.3f [get_property $path slack]] \
                 [get_full_name [get_property $path startpoint]] \
                 [get_full_name [get_property $path endpoint]]]
}

proc failing_endpoints {side args} {
    return [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 {*}$args]]
}

set summary [open $report_dir/${mode}_${corner}_summary.txt w]
puts $summary "Ebro-ACQ $mode mode at $cell_corner, final database [file tail $final_db]"
puts $summary "Cells: [file tail $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib] of $kit_dir"
puts $summary "Parasitics: $parasitics"
puts $summary "Slack in ns, worst path of each group, failing endpoints in parentheses"
puts $summary ""
puts $summary [format "%-14s %16s %16s  %s" group setup hold "worst setup path"]

set paths_file $report_dir/${mode}_${corner}_paths.txt
file delete -force $paths_file
set misses 0
foreach group $groups {
    lassign [worst_path max -path_group $group] setup start end
    lassign [worst_path min -path_group $group] hold
    set setup_count [failing_endpoints max -path_group $group]
    set hold_count  [failing_endpoints min -path_group $group]
    incr misses [expr {$setup_count + $hold_count}]
    puts $summary [format "%-14s %9s (%4d) %9s (%4d)  %s -> %s" $group $setup $setup_count $hold $hold_count $start $end]
    report_checks -path_group $group -path_delay max -group_path_count 1 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 >> $paths_file
    report_checks -path_group $group -path_delay min -group_path_count 1 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 >> $paths_file
}

# ----------------------------------------------------------------------------
# Regional clock gates
# ----------------------------------------------------------------------------

# Gating setup and hold of each gate's enable against its own clock
# arrival, for the regional gates and the leaf gates below them
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set regional [lsearch -all -inline [lmap cell $gates {get_full_name $cell}] u_gate_*]
if {[llength $regional] != 5} {
    error "reports: expected five regional clock gates, found [llength $regional]"
}
puts $summary ""
puts $summary [format "%-28s %16s %16s  %s" gate setup hold "worst enable path"]
set gating_file $report_dir/${mode}_${corner}_gating.txt
file delete -force $gating_file
foreach gate [lsort [lmap cell $gates {get_full_name $cell}]] {
    set enable [get_pins $gate/GATE]
    lassign [worst_path max -to $enable] setup start
    lassign [worst_path min -to $enable] hold
    if {($setup ne "none" && $setup < 0) || ($hold ne "none" && $hold < 0)} {
        incr misses
    }
    puts $summary [format "%-28s %9s        %9s         %s" $gate $setup $hold $start]
    report_checks -to $enable -path_delay min_max -format full_clock_expanded -digits 3 >> $gating_file
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Earliest, mean and latest rise of each clock at its registers' clock pins,
# from the block's clock pin, for the chip's clock balancing
proc clock_arrival {pin clock} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[string first " $clock ^ (clock prop)" [$path tag]] >= 0} {
            lappend found [$path arrival]
        }
    }
    $paths finish
    if {![llength $found]} {
        return ""
    }
    return [expr {[tcl::mathfunc::max {*}$found] * 1e9}]
}

puts $summary ""
puts $summary [format "%-10s %8s %8s %8s %8s" clock sinks earliest mean latest]
set clocks [expr {$mode eq "func" ? {clk_core clk_smp} : {clk_scan}}]
foreach clock $clocks {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} {
            continue
        }
        set arrival [clock_arrival $pin $clock]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        error "reports: no arrival of $clock at its registers"
    }
    puts $summary [format "%-10s %8d %8.3f %8.3f %8.3f" $clock [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------

# The fanout that the timer counts includes antenna diodes.
set electrical_file $report_dir/${mode}_${corner}_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -digits 3 > $electrical_file
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $electrical_file
puts $summary ""
puts $summary "Limits of the Liberty and the SDC, fanout with antenna diodes counted"
puts $summary [format "%-14s %10s" limit violations]
puts $summary [format "%-14s %10d" max_slew        [sta::max_slew_violation_count]]
puts $summary [format "%-14s %10d" max_capacitance [sta::max_capacitance_violation_count]]
puts $summary [format "%-14s %10d" max_fanout      [sta::max_fanout_violation_count]]
close $summary
incr misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]

puts [read [set handle [open $report_dir/${mode}_${corner}_summary.txt]]]
close $handle

# The estimate with fill is held to the sign-off limits.
if {$estimate ne ""} {
    if {$misses} {
        puts "FAIL fill estimate: $misses failing endpoints, gates and limits in $mode mode at $cell_corner"
        exit 1
    }
    puts "PASS fill estimate: no failing endpoint, gate or limit in $mode mode at $cell_corner"
}
