.. ============================================================================
.. integration.rst    Notes for chip integration of the block
.. ============================================================================

==============================
Ebro-ACQ integration notes
==============================

1 Block
=======

Ebro-ACQ is delivered as one flat hard block, ``ebro_acq``, for the chip's
IHP SG13G2 floorplan. Signals use Metal1 to Metal5 and the block's grid uses
Metal5 and TopMetal1. TopMetal2 is left to the chip and carries nothing in
the block. The outline and pin sides are given in section 8 of the
specification. The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC
for both modes) are built by ``make gds views`` under
``build/ebro_acq/views/``. The Liberty view of each corner is written in a
session of its own, so that the fast view carries the fast clock-to-output
delays.

2 Clocks and resets
===================

The block expects the clocks and resets listed below at its pins.

===========  ========  ====================================================
Pin          Rate      Source and rule
===========  ========  ====================================================
clk_core     120 MHz   Chip PLL, at the northwest corner pin
clk_smp      54 MHz    Front-end ADC clock divided by 50, asynchronous to
                       clk_core, at the west edge
clk_scan     25 MHz    Test controller, used in scan shift only
rst_core_n   .         Asynchronous assertion, released in the block
rst_smp_n    .         Asynchronous assertion, released in the block
===========  ========  ====================================================

Each reset may be asserted alone. Its outcome at the ports is given in the
interface document (Ebro-ACQ interface, section 5). The block's clock trees
start at its pins, so the chip balances to the block's insertion delay. In
run route-2 the mean clock arrival at the registers, from the pin, was
2.10 ns for clk_core, 1.16 ns for clk_smp and, in shift mode, 3.12 ns for
clk_scan, at the slow corner on extracted parasitics.

3 Ports and budgets
===================

The chip must meet the port budgets below, counted from the mean clock
arrival at the block's registers.

=========================  =========  ============================================
Ports                      Clock      Budget outside the block
=========================  =========  ============================================
smp_data, smp_valid        clk_smp    Input delay 0.5 ns minimum, 8.3 ns maximum
cfg_in_*, cfg_out_*        clk_core   3.3 ns input and output delay
seed_*                     clk_core   4.2 ns input and output delay
scan_in, scan_out          clk_scan   10 ns input and output delay, shift mode
=========================  =========  ============================================

The sample port is system-synchronous to clk_smp and carries at most one
sample in every two cycles. The configuration port sits on the south edge
and the tap-seed port on the east edge, at the height of the tap banks,
because the demodulator lanes lie across the die. Every input is assumed to
be driven by sg13g2_buf_4 and every output to drive 20 fF.

4 Modes and test
================

The functional mode holds scan_mode and scan_en at 0. The scan shift mode
holds both at 1, which forces every regional clock gate open and drives both
clock trees from clk_scan through the root multiplexers. Eight scan chains
run from scan_in[i] to scan_out[i]: chains 0 to 6 on the clk_core tree and
chain 7 on the clk_smp tree. The chains are stitched by placement after
global placement. Their lengths and order are given in section 9 of the
specification.

5 Power
=======

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS. The
specification allows a static drop of 3% (36 mV) per rail. That limit covers
the block and the chip grid above it together, since their drops add, so the
chip must feed the TopMetal1 pins with a drop that leaves the block its own
share. The block's share will be stated from the first sign-off run of the
routed block.
