# ============================================================================
# unprotect_antenna.tcl    Final DEF without the diodes of two SRAM inputs
# ============================================================================

# The two inputs whose nets stood over the limit in the stricter antenna
# deck before the SRAM abstracts counted their inner metal. A net without a
# diode fails here, since the bad input cannot then be made.
set pins {
    {u_capture_bank_1.u_macro B_ADDR[7]}
    {u_capture_bank_2.u_macro A_ADDR[0]}
}

read_db $::env(FINAL_DB)
set block [ord::get_db_block]

set removed 0
foreach pin $pins {
    lassign $pin inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        puts "FAIL unprotect_antenna: no instance $inst_name"
        exit 1
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "FAIL unprotect_antenna: $inst_name/$term_name is not connected"
        exit 1
    }
    set net [$iterm getNet]
    set diodes {}
    foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            lappend diodes [$other getInst]
        }
    }
    if {![llength $diodes]} {
        puts "FAIL unprotect_antenna: net [$net getName] of $inst_name/$term_name has no diode"
        exit 1
    }
    foreach diode $diodes {
        puts "unprotect_antenna: [$net getName] ($inst_name/$term_name) loses [$diode getName]"
        odb::dbInst_destroy $diode
        incr removed
    }
}

write_def $::env(BAD_DEF)
puts "unprotect_antenna: $removed diodes removed"
