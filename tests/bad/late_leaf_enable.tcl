# ============================================================================
# late_leaf_enable.tcl    Clock tree with one leaf enable made late
# ============================================================================

# A chain of 24 delay cells ahead of the first leaf gate's enable pin
# makes its gating setup fail at the slow corner.
source flow/lib/open.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set gate  [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [clock_gates leaf]] 0]
if {$gate eq ""} {
    error "late leaf enable: no leaf gate in $::env(CHECK_DB)"
}
set enable_pin [$gate findITerm GATE]
lassign [$gate getLocation] x y
set net [$enable_pin getNet]
for {set index 0} {$index < 24} {incr index} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] late_leaf_enable_$index]
    $cell setLocation [expr {$x - 5000 * ($index % 6 + 1)}] [expr {$y + 3780 * ($index / 6)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block late_leaf_enable_${index}_out]
    [$cell findITerm X] connect $net
}
$enable_pin disconnect
$enable_pin connect $net
global_connect
puts "late leaf enable: [$gate getName]"

write_db $::env(BAD_DB)
