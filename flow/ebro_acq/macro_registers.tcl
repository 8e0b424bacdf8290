# ============================================================================
# macro_registers.tcl    Output registers moved to their SRAM pins
# ============================================================================

# Every SRAM output is registered with no logic ahead of the flop. Global
# placement pulls these flops toward their loads, and on run close-1 a
# capture bank's read data reached its flop through four buffers, which
# cost 0.8 ns after 7.0 ns of access time. Each flop is set just outside
# the halo in front of its pin, and legalization finds its row.
set block [ord::get_db_block]
set row_um 3.78
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    set x_min [ord::dbu_to_microns [$box xMin]]
    set x_max [ord::dbu_to_microns [$box xMax]]
    set y_min [ord::dbu_to_microns [$box yMin]]
    set y_max [ord::dbu_to_microns [$box yMax]]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            error "macro registers: no shape for [$macro getName]/[[$iterm getMTerm] getName]"
        }
        set pin_x [ord::dbu_to_microns $pin_x]
        set pin_y [ord::dbu_to_microns $pin_y]

        # Pins on the lower or upper edge, as the macro sites face them
        if {$pin_y - $y_min < $y_max - $pin_y} {
            set site_y [expr {$y_min - $macro_halo - 2 * $row_um}]
        } else {
            set site_y [expr {$y_max + $macro_halo + $row_um}]
        }
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {$flop eq $macro || ![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
                continue
            }
            if {[[$load getMTerm] getName] ne "D"} {
                error "macro registers: [$macro getName]/[[$iterm getMTerm] getName] reaches [$flop getName] other than at D"
            }
            $flop setLocation [ord::microns_to_dbu $pin_x] [ord::microns_to_dbu $site_y]
            $flop setPlacementStatus PLACED
            incr moved
        }
    }
}
puts "macro registers: $moved output flops set in front of their pins"
