# ============================================================================
# broken_chain.tcl    Stitched block with broken scan chains
# ============================================================================

# Chain 2 loses the SCD connection of its flop 300 places before scan_out,
# a clk_smp flop moves from chain 7 into chain 6, and the chain holding a
# synchronizer's first stage is cut short to end on it. One flop of chain 4
# loses its scan enable, and the scan_in pins of chains 0 and 6 trade places.
source flow/lib/open.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Flops of a chain from scan_out back to scan_in, through buffers
proc chain_flops {chain} {
    set net [[[ord::get_db_block] findBTerm scan_out\[$chain\]] getNet]
    set flops {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return $flops
        }
        if {[$driver findITerm SCD] eq "NULL"} {
            set net [[$driver findITerm A] getNet]
        } else {
            lappend flops $driver
            set net [[$driver findITerm SCD] getNet]
        }
    }
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# Open SCD in chain 2

set flop [lindex [chain_flops 2] 300]
[$flop findITerm SCD] disconnect
puts "broken_chain: SCD of [$flop getName] left open"

# clk_smp flop into chain 6

set smp_flops [chain_flops 7]
set moved     [lindex $smp_flops 40]
set next      [lindex $smp_flops 39]
set target    [lindex [chain_flops 6] 100]
reconnect $next SCD [[$moved findITerm SCD] getNet]
reconnect $moved SCD [[$target findITerm SCD] getNet]
reconnect $target SCD [[$moved findITerm Q] getNet]
puts "broken_chain: [$moved getName] moved before [$target getName]"

# Chain cut short at a first stage

foreach chain {0 1 3 4 5} {
    set stages [lsearch -all -inline -glob [lmap inst [chain_flops $chain] {$inst getName}] {*.stage1*}]
    if {[llength $stages]} {
        break
    }
}
if {![llength $stages]} {
    error "broken_chain: no synchronizer first stage on chains 0 to 5"
}
set stage [$block findInst [lindex $stages 0]]
set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
        reconnect [$iterm getInst] A [[$stage findITerm Q] getNet]
    }
}
puts "broken_chain: scan_out\[$chain\] now follows [$stage getName]"

# Open scan enable

set flop [lindex [chain_flops 4] 200]
[$flop findITerm SCE] disconnect
puts "broken_chain: SCE of [$flop getName] left open"

# Scan inputs swapped

set boxes {}
foreach port {scan_in[0] scan_in[6]} {
    set pin [lindex [[$block findBTerm $port] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    lappend boxes [list $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
}
lassign $boxes west east
odb::dbBox_create [lindex $west 0] {*}[lrange $east 1 end]
odb::dbBox_create [lindex $east 0] {*}[lrange $west 1 end]
puts "broken_chain: scan_in\[0\] and scan_in\[6\] pins swapped"

write_db $::env(BAD_DB)
