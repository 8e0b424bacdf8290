# ============================================================================
# flop_off_leaf_gate.tcl    Clock tree with one gated flop moved off its gate
# ============================================================================

# The first flop behind the first leaf gate takes its clock from the
# gate's own clock pin net, as a wrong edit of the tree would leave it.
source flow/lib/open.tcl
read_db $::env(CHECK_DB)

proc first_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            # The tree builder's dummy loads are inverters without an
            # output net.
            set output [$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set found [first_flop [$output getNet]]
            if {$found ne ""} {
                return $found
            }
            continue
        }
        return $iterm
    }
    return ""
}

set gate [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [clock_gates leaf]] 0]
if {$gate eq ""} {
    error "flop off leaf gate: no leaf gate in $::env(CHECK_DB)"
}
set clock_pin [first_flop [[$gate findITerm GCLK] getNet]]
if {$clock_pin eq ""} {
    error "flop off leaf gate: no flop behind [$gate getName]"
}
set upper [[$gate findITerm CLK] getNet]
$clock_pin disconnect
$clock_pin connect $upper
puts "flop off leaf gate: [[$clock_pin getInst] getName] from [$gate getName] to [$upper getName]"

write_db $::env(BAD_DB)
