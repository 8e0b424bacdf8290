# ============================================================================
# unprotect_antenna.tcl    Final DEF without the diodes on SRAM inputs
# ============================================================================

# Every diode on a signal net into an input of the nine SRAMs is removed.
# Repair places those diodes against the SRAM abstracts that count their
# inner metal, so at least one such net must then break the stricter deck.
# A database with no such diode fails here, since the bad input cannot then
# be made.
read_db $::env(FINAL_DB)
set block [ord::get_db_block]

set removed 0
set nets 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set diodes {}
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                lappend diodes [$other getInst]
            }
        }
        if {![llength $diodes]} {
            continue
        }
        incr nets
        foreach diode $diodes {
            puts "unprotect_antenna: [$net getName] ([$inst getName]/[[$iterm getMTerm] getName]) loses [$diode getName]"
            odb::dbInst_destroy $diode
            incr removed
        }
    }
}

if {$removed == 0} {
    puts "FAIL unprotect_antenna: no SRAM input net carries a diode"
    exit 1
}
write_def $::env(BAD_DEF)
puts "unprotect_antenna: $removed diodes removed from $nets nets"
