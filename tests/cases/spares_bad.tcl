# ============================================================================
# spares_bad.tcl    Placed block with damaged spare cell clusters
# ============================================================================

# A NAND2 of cluster 5_3 is deleted, an inverter input of cluster 5_4 is
# left open, one tielo of cluster 6_2 takes the loads of another, a flop of
# cluster 7_3 is put into a scan chain, a buffer of cluster 8_1 is left
# PLACED, and cluster 2_3 moves 120 um east of its grid point.
source flow/lib/open.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "spares_bad: no $name"
    }
    $inst setDoNotTouch 0
    return $inst
}

# Missing NAND2

set inst [spare spare_5_3_nand2_0]
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
}
odb::dbInst_destroy $inst
puts "spares_bad: spare_5_3_nand2_0 deleted"

# Open inverter input

set inst [spare spare_5_4_inv_1]
[[$inst findITerm A] getNet] setDoNotTouch 0
[$inst findITerm A] disconnect
puts "spares_bad: spare_5_4_inv_1/A left open"

# Overloaded tie

set crowded [[spare spare_6_2_tielo_1] findITerm L_LO]
set emptied [[spare spare_6_2_tielo_2] findITerm L_LO]
[$crowded getNet] setDoNotTouch 0
[$emptied getNet] setDoNotTouch 0
foreach iterm [[$emptied getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        spare [[$iterm getInst] getName]
        $iterm disconnect
        $iterm connect [$crowded getNet]
    }
}
puts "spares_bad: spare_6_2_tielo_1 drives [expr {[llength [[$crowded getNet] getITerms]] - 1}] loads"

# Spare flop in a scan chain

set flop [spare spare_7_3_dff_0]
set target ""
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] ne "NULL"} {
        set target $inst
        break
    }
}
if {$target eq ""} {
    error "spares_bad: no stitched scan flop"
}
set chain_net [[$target findITerm SCD] getNet]
[[$flop findITerm D] getNet] setDoNotTouch 0
[$flop findITerm D] disconnect
[$flop findITerm D] connect $chain_net
set spare_net [odb::dbNet_create $block spare_bad_chain]
[$flop findITerm Q] connect $spare_net
[$target findITerm SCD] disconnect
[$target findITerm SCD] connect $spare_net
puts "spares_bad: spare_7_3_dff_0 placed ahead of [$target getName] in its chain"

# Buffer not FIRM

[spare spare_8_1_buf_0] setPlacementStatus PLACED
puts "spares_bad: spare_8_1_buf_0 left PLACED"

# Cluster off its grid point

set shift [ord::microns_to_dbu 120.0]
foreach inst [$block getInsts] {
    if {[string match spare_2_3_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift}] $y
        $inst setPlacementStatus FIRM
    }
}
puts "spares_bad: cluster spare_2_3 moved 120 um east"

write_db $::env(BAD_DB)
