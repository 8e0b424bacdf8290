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
sign-off run and clock reports of run rel-15 (release 1.3), in ns.

==========  =========  ======================  ======================  ======================
Clock       Mode       Slow, 1.08 V, 125 C     Typical, 1.2 V, 25 C    Fast, 1.32 V, -40 C
==========  =========  ======================  ======================  ======================
clk_core    func       2.174 (2.221 to 2.556)  1.418                   0.991 (1.008 to 1.210)
clk_smp     func       1.110                   0.702                   0.474
clk_scan    shift      3.184                   2.074                   1.457
==========  =========  ======================  ======================  ======================

The first figure of each entry is the mean arrival at the port registers
that the sign-off command reports, and the range in parentheses the
earliest and latest clk_core sink of the clock report (specification,
section 10.10). The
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

Chains 0 to 6 hold the clk_core flops and chain 7 the clk_smp flops. Their
lengths and the load time are given in section 9.1 of the specification.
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
tap banks' channel. The abstract obstructs Metal1 to Metal5 over the whole
outline, and TopMetal1 everywhere except at the supply straps (section
6.1). The chip may route over the block only on TopMetal2.

Fill
----

The block is delivered filled below TopMetal2. Metal1 to TopMetal1 carry
metal fill (datatype 22) and Activ and GatPoly carry front-end fill, all in
the block's top cell, 1.5 um inside the outline (3.0 um on TopMetal1). With
the SRAM layouts counted, every density rule of the kit below TopMetal2
holds on the block alone, globally and in every 800 um window (specification,
section 11.6). The chip's filler must therefore leave the outline alone on
every layer below TopMetal2. TopMetal2 over the block is the chip's, for its
own routing, straps and fill, and the block's TopMetal2 density is 0%.

The fill changes the views as follows.

- Abstract. The LEF already obstructs Metal1 to TopMetal1 over the whole
  outline less the pins and supply straps (section 6.1). The fill lies
  inside that obstruction and at least 3.0 um from every TopMetal1 strap,
  so the abstract is the same as without fill.
- GDS. The hand-off stream is the filled one, ``10_fill.gds``, on which
  sign-off's DRC and LVS ran.
- SPEF and Liberty. Sign-off's extraction leaves out fill that the
  database holds, so the SPEF and the timing models, which come from that
  extraction, do not count the fill. The project's estimate with every
  fill shape grounded (``make fill-estimate``) adds 9.9% to the block's
  wire capacitance, 3.4% on the clock network and 1.8% on the trunk. It
  moves the hand-off slow corner setup slack from +0.200 to +0.161 ns, the
  clk_core insertion delay from 2.556 to 2.577 ns and the fast corner hold
  slack from +0.039 to +0.061 ns (figures on rel-15's database, the same
  design). A chip that extracts the filled block and times it flat sees
  figures between these, since floating fill couples less than grounded
  fill.

5 Power
=======

The block's supply pins are its vertical TopMetal1 straps, 2.2 um wide,
VDD and VSS alternating every 37.8 um (75.6 um per net). The chip feeds
them from horizontal TopMetal2 straps that cross the block at a pitch of at
most 302.4 um per net, the first and last within 151.2 um of the straps'
ends, with a TopVia2 at every crossing of a strap of the same net. One TopVia2 fits a 2.2 um strap, and at that pitch no via carries
more than 2.4 mA at the block's peak estimate. Fed only at the north and
south edges, a strap would drop 4.4 mV at the workload and up to 27 mV in
a busy column at the peak, so edge feeding alone is not enough. The
specification's limit of 3% (36 mV) per rail covers the block and the chip
together, since their drops add. The block takes 9 mV (0.75%) of it,
including its straps between the chip's feed points, and the chip may take
27 mV (2.25%) from the supply pads to the TopMetal1 pins. Run rel-15
(release 1.3) drew 67.2 mW over the testbench's sustained workload, 56.0 mA
at 1.2 V, 31.2 mW of it in the clock network, and the block's own drop
from its pins was 2.00 mV (0.167%) on VDD and 1.33 mV on VSS. The peak is estimated at 173 mA (specification, section
8.4).

The straps are open in the abstract along their whole length, so the chip
can land a TopVia2 on a strap wherever one of its TopMetal2 straps crosses
it. A TopVia2 cut of 0.9 um with the kit's enclosure of 0.5 um fits within
the 2.2 um strap.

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
models are written with the functional constraints less their
``set_driving_cell`` lines: the model writer counts an input's driving
cell into every arc from that input, the clock ports' arcs too, so a chip
that drives the ports with its own cells would count a driver twice. At
the fast corner the sg13g2_buf_4 on clk_core added 8 ps to each
clock-to-output arc (both kinds of model written from run close-8's
database and compared). The netlists, the abstract and both SDC files come from slow
corner sessions of their own, and the SDC files keep the driving cells for
timing the block on its own.

The abstract places the signal pins on Metal2 on the north and south edges
and on Metal3 on the east and west edges, as in section 8.3 of the
specification. VDD and VSS are the vertical TopMetal1 straps, 62 shapes in
all (31 VDD, 31 VSS), 2.2 um wide and 37.8 um apart. The obstructions of
the abstract are listed below.

=================  ===========================================================
Layer              Obstruction
=================  ===========================================================
Metal1, 4 and 5    The whole outline
Metal2 and Metal3  The outline less each signal pin grown by the layer's
                   spacing (0.21 um), so that each pin is reached from
                   outside its edge
TopMetal1          The outline less each supply strap grown by 1.64 um
TopMetal2          None
=================  ===========================================================

The openings are built from the final database's pin shapes, not from the
grid or pin settings, with the spacing of each layer from the kit's
technology LEF. Each strap thus lies in an opening 5.48 um wide that runs
1.64 um past both of its ends, and between two straps 32.32 um of
TopMetal1 stay obstructed. The abstract writer of the installed OpenROAD
obstructs every occupied layer over the whole outline, over the pins too,
so its obstructions are replaced by these when the views are written.

Every signal pin of the abstract carries antenna values in the kit's own
terms, which the abstract writer of the installed OpenROAD leaves out:

=============================  ================================================
Statement                      Value
=============================  ================================================
``ANTENNAGATEAREA``            Gate area of every cell input on the pin's net
                               inside the block (inputs), under
                               ``ANTENNAMODEL OXIDE1``
``ANTENNADIFFAREA``            Diffusion area of every cell output on the
                               pin's net, antenna diodes included (outputs)
``ANTENNAPARTIALMETALAREA``    The block's own wire on the pin's net, one
                               statement for each layer that it uses
=============================  ================================================

The gate and diffusion areas are summed from the kit's cell and SRAM
abstracts. The partial metal areas add up the rectangles of the wire's
segments, so where two overlap at a bend the overlap counts twice and the
figure errs high. The block's via cut areas are not written. The clock
pins clk_core, clk_smp and clk_scan, the ports that source the SDC's
clocks, are written ``USE CLOCK``; every other signal pin is ``USE
SIGNAL``.

In the views of release 1.3 (run rel-15), no input pin has an antenna diode
inside the block, and 69 of the 75 inputs have 0.1092 um2 of gate (the
largest, 2.9016 um2). With the kit's cumulative metal ratio of 200
(ANTENNACUMAREARATIO of Metal1 to Metal5 in the kit's technology abstract),
a chip net into a pin with 0.1092 um2 of gate may carry about 21.8 um2 of
metal, less the block's own wire already on that net (14.5 um2 at most,
on scan_in[7], on the inputs but scan_en, which has 109.9 um2 over 0.4264 um2 of gate),
so the chip places an antenna diode (sg13g2_antennanp) beside each input
pin or lets its antenna repair read these values.

Each timing model carries VDD and VSS as supply pins (``pg_pin``, primary
power and primary ground), with a ``voltage_map`` at the library level for
the corner's supply, as listed below. The model writer gives them as plain
inputs, and they are rewritten when the model is written, so a chip timer
does not take them for two unconstrained inputs. The supply pins carry no
timing arcs, and the signal pins name no related supply pin.

==================  ==========  ==========
Model               VDD         VSS
==================  ==========  ==========
slow_1p08V_125C     1.08 V      0 V
typ_1p20V_25C       1.20 V      0 V
fast_1p32V_m40C     1.32 V      0 V
==================  ==========  ==========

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
header. The views of run rel-15 were built from sign-off's SPEF.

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
                                TopMetal1, nothing on TopVia2 or TopMetal2,
                                no pin shape, signal or supply, covered by
                                an obstruction on its layer. A gate area on
                                every input and a diffusion area on every
                                output, each a positive number; clk_core,
                                clk_smp and clk_scan ``USE CLOCK``, every
                                other signal pin ``USE SIGNAL``
Abstract in a test top          The block placed in a die 50 um larger on
                                every side, TopMetal2 stripes (6 um wide at
                                100 um pitch) across it, and a macro grid for
                                the block that allows only TopVia2 from
                                TopMetal1 to TopMetal2, built by pdngen. At
                                least one TopVia2 cut clear of the
                                abstract's obstructions on every VDD and VSS
                                strap, and cuts at most 302.4 um apart and
                                within 151.2 um of each end
Liberty                         Each corner read, its signal pins equal to
                                the abstract's, VDD and VSS supply pins of
                                the abstract's type, a voltage map of the
                                corner's supply, timing arcs present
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
SPEF has no parasitics for them (1,167 drivers at the slow corner on
run rel-15, as on rel-12), and
the check counts only drivers with a load.

The grid generator lands TopVia2 on a strap even where the abstract
obstructs TopMetal1, so the test top counts a cut only where its landing is
clear of the abstract's TopMetal1 obstruction. In the views of run rel-15
every strap was reached (1,395 cuts on the 31 VDD straps and 1,302 on the
31 VSS straps, none under an obstruction), and no pin shape was covered.

``make views-bad`` cuts the slow Liberty in half, turns the supply pins of
the typical Liberty back into plain inputs, and gives the slow SPEF another
design name, and each read-back fails on its damaged view. It also writes
the abstract with TopMetal1 obstructed over the whole outline, as release
1.1 had it. The read-back fails there because every strap is covered and
no strap of the test top has a cut clear of the obstruction.
Last, it removes the antenna values of the first input pin and the first
output pin of the abstract, and the read-back fails on those two pins. The
abstract of run rel-12, written before the pins had antenna values, fails
the same check on all 150 signal pins and the clock check on its three
clock pins (read-back of commit 84cb8ca run on rel-12's views).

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
clock. The worst figures of run rel-15 (the database of release 1.3), on
sign-off's SPEF of each corner, are listed below, in ns.

==========================  ==========  ==========  ==========  ==========
Figure                      func slow   func fast   shift slow  shift fast
==========================  ==========  ==========  ==========  ==========
Setup, core clock           +0.200      +4.824      +31.617     +36.241
Hold, core clock            +0.083      +0.039      +0.083      +0.039
Setup, clk_smp              +14.196     +16.550     .           .
Hold, clk_smp               +0.110      +0.053      .           .
Setup, least port group     +0.519      +2.570      +23.941     +27.319
Hold, least port group      +0.531      +0.177      +0.486      +0.128
Setup, crossings            +6.152      +7.484      .           .
Gating setup, least gate    +5.154      +6.901      +36.571     +38.318
Gating hold, least gate     +2.030      +0.821      +2.030      +0.821
Capacitance violations      0           0           0           0
Slew violations             0           0           0           0
Fanout violations (diodes)  0           0           0           0
==========================  ==========  ==========  ==========  ==========

In shift mode the core clock is clk_scan. The least port group in setup is
the tap-seed input (seed_ready) in the functional mode and the reset
inputs in shift mode, and in hold the configuration output in the
functional mode, the reset inputs in shift mode at the slow corner and the
scan inputs in shift mode at the fast corner. The reports count antenna
diodes as fanout, as the flow's final stage does; in rel-15 no net is over
the limit of 8 with them (release 1.1's close-6 had one).

The reports time the cells with the kit's Liberty files (revision 0.1.4),
as the flow does. Sign-off times with the copy of the standard cell
Liberty in the installed flow scripts (revision 0.1.3), and on the same
SPEF it gives +0.521 ns of setup slack at the slow corner where the reports
give +0.200 ns (rel-15).

7 Spare cells
=============

7.1 Spare map
-------------

The block holds 62 clusters of spare cells on a grid of 11 columns and 7
rows over the core, as the specification's section on spare cells sets out.
Column c and row r, counted from 0 at the southwest, have their grid point
at (10.08 + (c + 0.5) x 210.07, 11.34 + (r + 0.5) x 206.28) um from the die
origin, and the cluster's centre lies on that point within half a row and
half a site. The floorplan stage writes every position, moved or not, to
``reports/spare_map.txt`` in the build folder. The grid points that differ
from that rule are listed below.

=======================  ===========================================================
Grid points              Placement
=======================  ===========================================================
columns 0 to 2, rows     None, on the capture banks
0, 2, 4 and 6
columns 3 to 5, row 0    None, on the histogram and the sync counters
column 6, row 0          Lower left 1,359.36, 151.20 um, moved 41.6 um north of the
                         sync counters' halo
columns 9 and 10, row 5  Lower left 1,989.60 and 2,199.84, 1,107.54 um, moved 34.0 um
                         south of tap bank 1's halo
columns 9 and 10, row 6  Lower left 1,989.60 and 2,199.84, 1,307.88 um, moved 41.6 um
                         into the tap channel
=======================  ===========================================================

Each cluster holds two sg13g2_dfrbpq_1 flops, two sg13g2_inv_2, two
sg13g2_nand2_2, two sg13g2_nor2_2, one sg13g2_a21oi_2, one sg13g2_o21ai_1,
one sg13g2_mux2_2 and one sg13g2_buf_4, with three sg13g2_tielo and one
sg13g2_tiehi. Instances are named spare_COLUMN_ROW_MEMBER (for example
spare_3_5_nand2_0).

7.2 Metal-only change
---------------------

A change made with spares leaves every cell in place, so it alters only
Metal1 to Metal5 and Via1 to Via4. Activ, GatPoly, the implants, Cont and
the TopMetal layers stay as they are. The change is an ECO script on the
final database, and its steps are listed below.

=====  ====================================================================
Step   Action
=====  ====================================================================
1      Choose the nearest cluster with free members from the spare map.
2      Clear dont_touch on the spare gates, their tie cells and tie nets
       that change (dbInst and dbNet setDoNotTouch 0), since the database
       refuses a connection to a dont_touch instance.
3      Start incremental global routing (global_route -start_incremental).
4      Disconnect each used input from its tie net and connect it to the
       logic, and connect the spare's output to the pins that it drives.
5      Destroy the wires of every touched net (odb::dbWire_destroy), end
       incremental routing (global_route -end_incremental) and run
       detailed_route. No placement step runs, and the fillers stay.
6      Extract, and run sign-off with the ECO's own configuration, whose
       frozen table lists ``spare*`` under except.
=====  ====================================================================

A spare flop that takes a register's place joins the leaf net of the
register that it mends, on its clock and reset nets, and the change of
load on that net is judged by the ECO's timing. Because every spare flop
resets to 0, a register that must reset to 1 takes an inverter ahead of D
and another after Q. A spare flop is not a scan flop, so a register moved
onto it leaves its chain. The ECO then keeps the old scan flop in the chain,
and that bit loses its scan coverage. A tie cell whose last load is taken
stays in place with its net open.

8 Changes after release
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

9 What was not checked
======================

The points below were not checked, or rest on estimates.

- Release 1.4 is signed off by run rel-16 (SIGNOFF PASS), one ``make
  signoff`` at commit b9ccf8a from an empty build folder, which exited 0.
  Its final database equals rel-15's byte for byte, so the figures that
  this document quotes from rel-15 hold for it, and its filled database
  equals that of run fill-1. Its clock report met every target without
  fill (2.556 ns of insertion, 0.335 ns of skew) and with grounded fill
  (2.577 ns, 0.336 ns). Release 1.3 was signed off by run rel-15 at commit
  bf8e156. Its databases were not compared byte for byte with those of
  run rel-14 (commit bef67e0), whose sign-off figures are equal and which
  this document quotes where it names rel-14. Release 1.2 was signed off
  by run rel-13 at commit 84cb8ca.
- Inside the block, repair reads copies of the SRAM abstracts whose gate
  areas allow for the macros' inner metal, and ``make antenna-strict``
  marked no gate on rel-14's GDS. The kit's unmodified antenna deck was not
  run on its own. The abstract's pin antenna values are the block's own and
  leave out metal inside the SRAMs, which no block pin reaches.
- The fill's timing rests on the project's extraction with every fill
  shape grounded, an estimate, because sign-off's extraction leaves the
  fill out. Floating fill, as drawn, was not extracted.
- Sign-off's equivalence of the routed netlist against the RTL leaves
  458 of 22,679 compare points unproven in release 1.4's own runs (rel-16
  and its ``--release`` run), each resting on 64 random runs of 20,000
  cycles without a difference. 352 of them are bits 4 and up of the 20
  multiplier product registers, which synthesis builds as Booth
  multipliers and the check's solver cannot match to the RTL's products.
  The other 106 are proved by the check's last solver pass, which runs
  under a wall-clock time-out and ended in run fill-1 but not in the
  release's runs, so their count varies with the machine's load.
  A synthesis without Booth multipliers proves them, at 13% more logic
  cells and a new layout, and was not taken for this release.
- The closing ECO routes the clock trunk afresh in every round. In rel-12
  and in eco-3 it opened no net, so the final stage's open-net round, which
  stays as a check, has not routed a net since; it last did so in close-8.
  The ECO's buffer after a hold delay cell over a limit (commit 380e8c4)
  has not been needed in a full run and was tried only by a script on
  close-5's database.
- The spare cells have been placed, tied and checked, and no metal-only
  change has been made with them. The steps of section 7.2 have not been
  run.
- The straps' feed rule of section 5 and the test top of the read-back
  were tried only with OpenROAD's grid generator and timer, and the drop
  and electromigration figures of specification section 8.4 beyond the
  sign-off command's static drop are hand calculations with a peak current
  that is an estimate.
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
- ``signoff run --release`` ran once on the filled database of release
  1.4 (run fill-1, equal to rel-16's): SIGNOFF PASS with 30 checks, the
  lock and the record among them. The DRC of a release run leaves out the kit's extra rules,
  which the command runs for a release only below 10,000 cells; density is
  not checked there. Density is checked by a configuration variant with
  the kit's density rules on the same filled stream, and ``make signoff``
  fails on any of its rules but TopMetal2's global density, which stands
  open in signoff/pending as the chip's. The SRAMs are black boxes to
  sign-off's DRC and LVS.
- The final stage of the flow counts antenna diodes as fanout, as the
  hand-off reports do, where sign-off sets them aside, so the stage may
  repair a net that sign-off would pass.
- The timing models are written without the SDC's driving cells, and the
  read-back checks their pins, supply pins and voltage maps, not their
  arcs: no chip-level timing against the models was run.
- Views of each corner are written in sessions of their own. The flow's
  own final stage and extraction reports load both corners in one session;
  the block has no divided or generated clock, whose latency that would
  mix.
