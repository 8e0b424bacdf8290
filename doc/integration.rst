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
specification. The hand-off views are described in section 6.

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

Each reset may be asserted alone, in any order and for any length of time.
A core reset alone drops cfg_in_ready, cfg_out_valid and seed_valid at once,
returns every region to idle and clears RESULT_VALID and TAPS_VALID, and
the sample side drops a capture in progress within four clk_smp cycles. A
sample reset alone stops a capture in progress, and the core side fails
that attempt and retakes it while attempts remain. No port accepts a
transfer while the logic behind it is in reset. The full table is in the
interface document (Ebro-ACQ interface, section 5).

The block's clock trees start at its pins, so the chip balances to the
block's insertion delay. The arrivals below are the earliest, mean and
latest rise at the registers' clock pins, from the block's pin, on the
hand-off reports of run close-6 (section 6.4), in ns.

==========  =========  ======================  ======================  ======================
Clock       Mode       Slow, 1.08 V, 125 C     Typical, 1.2 V, 25 C    Fast, 1.32 V, -40 C
==========  =========  ======================  ======================  ======================
clk_core    func       2.204 (2.198 to 2.552)  1.432                   0.997 (0.992 to 1.240)
clk_smp     func       0.856                   0.551                   0.377
clk_scan    shift      3.236                   2.101                   1.471
==========  =========  ======================  ======================  ======================

The first figure of each entry is the mean arrival that the sign-off
command reports, and the range in parentheses the earliest and latest
clk_core sink of the clock report (specification, section 10.10). The
slow and fast figures take the extracted capacitance scaled by 1.12 and
0.88. The port budgets of section 3 count from the mean arrival.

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
holds both at 1, which forces every regional clock gate open, drives both
clock trees from clk_scan through the root multiplexers and drives both
resets straight from their pins. Shift runs at 25 MHz on clk_scan. The scan
interface is listed below.

==========  =====  =============================================================
Port        Width  Use
==========  =====  =============================================================
scan_mode   1      1 in shift mode, 0 in the functional mode
scan_en     1      1 selects the scan input of every flop and opens every gate
scan_in     8      Chain inputs, bit i feeds chain i
scan_out    8      Chain outputs, bit i from chain i
clk_scan    1      Shift clock, 25 MHz
==========  =====  =============================================================

Chains 0 to 6 hold the clk_core flops, 962 or 963 each, and chain 7 holds
the 87 clk_smp flops, so a full load takes 963 clk_scan cycles (38.5 us).
No chain changes clock tree, and no chain ends on a synchronizer's first
stage. The chains are stitched by placement after global placement, and
the floorplan check traces all eight on every run (specification,
section 9). The chains carry no lockup latches, since shift hold is met
within each tree at both corners.

Pins and keep-outs
------------------

Signal pins are on Metal2 on the north and south edges and on Metal3 on the
east and west edges. clk_core enters 20 um from the northwest corner of the
core on the north edge, the sample port and clk_smp on the west edge between
capture banks 1 and 2, the configuration and scan ports on the south edge
east of the sync counters, and the tap-seed port on the east edge within the
tap banks' channel. The abstract obstructs Metal1 to Metal5 and TopMetal1
over the whole outline, and the chip may route over the block only on
TopMetal2.

5 Power
=======

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS,
which the chip joins from TopMetal2. TopMetal2 is left to the chip. The
specification allows a static drop of 3% (36 mV) per rail. That limit covers
the block and the chip grid above it together, since their drops add.
Run close-6 drew 66.5 mW over the testbench's sustained workload (30.5 mW
of it in the clock network), and the block's own static drop was 0.137%
(1.6 mV) per rail from the TopMetal1 pins, so the chip grid may take the
rest of the 3%.

6 Hand-off views
================

6.1 Views
---------

``make gds views`` builds the hand-off views from the final database under
``build/ebro_acq/views/``. The files are listed below.

==============================  ==============================================
File                            Content
==============================  ==============================================
``ebro_acq.lef``                Abstract, 2,330.88 x 1,466.64 um
``ebro_acq_CORNER.lib``         Timing model at slow_1p08V_125C,
                                typ_1p20V_25C and fast_1p32V_m40C
``ebro_acq.v``                  Netlist without supply pins and filler cells
``ebro_acq_power.v``            Netlist with supply pins and filler cells
``ebro_acq_CORNER.spef``        Parasitics at each of the three corners
``ebro_acq.func.sdc``           Functional mode constraints
``ebro_acq.shift.sdc``          Scan shift mode constraints
``read_back.txt``               Result of every read-back check
==============================  ==============================================

Each corner is written in an OpenROAD session of its own, because with
several corners loaded the fast model would take the slow corner's
clock-to-output delays and hide hold misses at the chip level. The timing
models are written with the functional constraints. The netlists, the
abstract and both SDC files come from the slow corner's session.

The abstract places the signal pins on Metal2 on the north and south edges
and on Metal3 on the east and west edges, as in section 8.3 of the
specification. VDD and VSS are the TopMetal1 straps. Metal1 to Metal5 and
TopMetal1 are obstructed over the whole outline, and TopMetal2 carries
nothing. The timing models list VDD and VSS as plain inputs without
timing arcs, because the model writer gives supply pins no other form.

The SDC files are written by the timer from the constraints as it holds
them, so they source no file. Every port budget is a number, counted from
the clock pin of the one register whose arrival lies nearest the mean of
its clock (``-reference_pin``), which is how the budgets of section 3 are
defined. These files serve timing of the block's own netlist with its
SPEF. At the chip level the block is timed through its Liberty model.

6.2 Parasitics
--------------

The parasitics of every view come from one extraction of the final
database with the IHP rules of the installed flow scripts, which hold a
single nominal model. The corners are made by scaling the capacitance of
that extraction by 1.12 at the slow corner and 0.88 at the fast corner,
with the resistance kept, as sign-off does. The corner spread is therefore
an estimate in every case.

Given ``SIGNOFF_OUT``, the output folder of a sign-off run that checked the
parasitics, ``make views`` takes that run's own SPEF of each corner. Without
it, the views extract the final database themselves and scale it in the
same way, and each SPEF then carries the line ``// Estimate.`` under its
header. The views of run close-6 were built from sign-off's SPEF.

6.3 Read-back
-------------

After writing, ``make views`` reads every view back in fresh OpenROAD
sessions and fails when one cannot be read or a check below misses. The
checks are listed below.

==============================  ==============================================
View                            Check
==============================  ==============================================
Abstract                        Read into an empty database. Every pin on its
                                edge and layer, supply pins on TopMetal1,
                                obstructions on Metal1 to Metal5 and
                                TopMetal1, nothing on TopVia2 or TopMetal2
Liberty                         Each corner read, its pins equal to the
                                abstract's, timing arcs present
SDC                             No ``source``, no installed path and no
                                arrival procedure, port delays as numbers,
                                read without a warning
Netlist, SPEF and SDC           Linked with the kit's Liberty at the slow
                                corner (functional mode), typical corner
                                (netlist with supply pins) and fast corner
                                (shift mode). SPEF read without a warning
                                and naming ebro_acq, every loaded net
                                annotated, setup and hold paths found
==============================  ==============================================

Load cells of the clock tree and unused SRAM outputs drive no net, so the
SPEF has no parasitics for them (365 drivers on run close-6), and
the check counts only drivers with a load. ``make views-bad`` cuts the slow
Liberty in half and gives the slow SPEF another design name, and each
read-back fails on its damaged view.

6.4 Timing reports
------------------

``make reports`` times the final database at the slow and fast corners in
both modes, each in a session of its own, with the committed constraints
and extracted parasitics (sign-off's of each corner given ``SIGNOFF_OUT``,
otherwise the nominal extraction of the final stage). The reports are
written to ``build/ebro_acq/reports/handoff/``, four files for each mode
and corner: the summary, the worst setup and hold path of every group,
the gating checks of the five regional gates and the slew, capacitance and
fanout limits.

The port paths are grouped as the SDC groups them (sample port,
configuration in and out, tap-seed in and out, scan in and out, resets),
and the functional mode also has a group for each direction between
clk_core and clk_smp. The other paths stay in the group of their capture
clock. The worst figures of run close-6, on sign-off's SPEF of each corner,
are listed below, in ns.

==========================  ==========  ==========  ==========  ==========
Figure                      func slow   func fast   shift slow  shift fast
==========================  ==========  ==========  ==========  ==========
Setup, core clock           +0.150      +4.821      +31.567     +36.238
Hold, core clock            +0.118      +0.050      +0.006      +0.002
Setup, clk_smp              +14.383     +16.575     .           .
Hold, clk_smp               +0.006      +0.002      .           .
Setup, least port group     +0.304      +2.470      +24.037     +27.322
Hold, least port group      +0.563      +0.158      +0.096      +0.007
Setup, crossings            +6.329      +7.512      .           .
Gating setup, least gate    +4.946      +6.814      +36.363     +38.231
Gating hold, least gate     +2.045      +0.844      +2.045      +0.844
Capacitance violations      0           0           0           0
Slew violations             0           0           0           0
Fanout violations (diodes)  1           1           1           1
==========================  ==========  ==========  ==========  ==========

In shift mode the core clock is clk_scan. The least port group in setup is
the tap-seed input (seed_ready) in the functional mode and the reset
inputs in shift mode, and in hold the configuration output in the
functional mode at the slow corner and the scan inputs elsewhere. The
fanout violation is fanout31696/X, whose net has 8 loads and 2 antenna
diodes against a limit of 8; the reports count the diodes, as the flow's
final stage does, and sign-off's electrical check counts them as
capacitance only and passes the net.

The reports time the cells with the kit's Liberty files (revision 0.1.4),
as the flow does. Sign-off times with the copy of the standard cell
Liberty in the installed flow scripts (revision 0.1.3), and on the same
SPEF it gives +0.418 ns of setup slack at the slow corner where the reports
give +0.150 ns.

7 Changes after release
=======================

A change to the released block is made as an ECO on the release database,
so that ``make`` still rebuilds the release itself. The change is a script
that reads the release's ``9_final.odb``, makes its edits, legalizes only
the new and resized cells, reroutes the touched nets with the trunk's rule
in place, and writes a database of its own. Any RTL or test change is a
patch under ``eco/`` that make applies to a copy of the sources, and the
netlist change is taken from a synthesis of the patched copy. The ECO has
its own sign-off configuration, with the same limits and a ``[frozen]``
table that lists what it may change. The closing ECO of the flow
(``flow/ebro_acq/eco.tcl``) shows the steps on the routed database.

8 What was not checked
======================

The points below were not checked, or rest on estimates.

- The block is signed off by run close-6 (SIGNOFF PASS); the clock
  report met every target (2.552 ns of insertion, 0.354 ns of skew). The
  ECO's buffer after a hold delay cell over a limit (commit 380e8c4) found
  no such cell in close-6 and was tried only by a script on close-5's
  database.
- The acquisition rates of specification section 4.9 are below the
  specification's 90% for five of the six listed signals. Two of the bounds
  lie in the capture length and the sync rule, not in the RTL.
- The corner parasitics are one nominal extraction with its capacitance
  scaled by 1.12 and 0.88, the same as sign-off's, and are estimates.
- The flow times the standard cells with the kit's Liberty (revision 0.1.4),
  and sign-off with the copy of the installed flow scripts (revision 0.1.3).
  The flow's figures are the stricter ones at the slow corner.
- The start phase's clip of the fourth-power sums is reached by no test
  case, and a copy of the RTL without it passed every run.
- The start phase is the block's mean carrier phase, so a carrier offset of
  about 1.8 kHz or more at 6.952 Msym/s starts the loop beyond its capture
  range. The detection study has no offset rows.
- The Liberty views list VDD and VSS as plain inputs, and the abstract
  obstructs the whole outline on Metal1 to TopMetal1, so the chip reaches
  the pins only at the outline's edge.
- ``signoff run --release`` ran once on close-6's database (release 1.1,
  commit da43f4e) and passed. Its DRC left out the kit's extra rules,
  which the command runs for a release only below 10,000 cells; neither
  the release run nor close-6's run checked density, and the block draws
  no metal or Activ fill, which is left to the chip. The SRAMs are black
  boxes to sign-off's DRC and LVS.
- The final stage of the flow counts antenna diodes as fanout, as the
  hand-off reports do, where sign-off sets them aside, so the stage may
  repair a net that sign-off would pass.
- Views of each corner are written in sessions of their own. The flow's
  own final stage and extraction reports load both corners in one session;
  the block has no divided or generated clock, whose latency that would
  mix.
