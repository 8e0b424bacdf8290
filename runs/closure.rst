.. ============================================================================
.. closure.rst    Sign-off misses of run route-3 and their fixes
.. ============================================================================

=========================================
Closure of the route-2 and route-3 misses
=========================================

Runs route-2 and route-3 (routing.rst) left the sign-off checks rtl,
electrical, routing, lvs, parasitics and drc open. Each class below gives
the tool's lines, the cause found, the fix and the figures before and
after. The figures after come from run close-1 (section 6), the closing
run on the second frozen RTL.

1 rtl
=====

The check paired the synthesized and final netlists with the RTL register
by register and failed on run route-2:

.. code-block:: text

   fail registers: 1799 of 5756 ... differ
   fail macros: 14 of 2104
   811 registers of the RTL have no partner
   736 registers of the final netlist have no partner

The row had been listed as a fault of the command, because the four
bank_read_enable flops of one D input had been seen merged. A trace of one
differing register in each unit showed three causes, all in the flow's
own synthesis.

- Flops of one D input were merged, by opt and by wreduce
  (``bank_read_enable <= {4{read_request}}``). The timing gate was then
  driven by ``gate_enable_capture``, so every flop behind it had no partner
  (``only in the RTL: gate_enable_timing``), and lane 1's control flops
  were folded into lane 0's.
- The memory pass joined array elements into wide words, so that netlist
  ``tap_i[1][8]`` was tap 4 while RTL ``tap_i[1][8]`` is tap 1.
- The sine tables' output registers were merged into the ROM cells
  (``merging output FF to cell``), which left 22 unnamed flops.

scan_mode, which the configuration leaves free, was ruled out: the check
passes with it free. The SRAM wrappers' output registers never differed.

Synthesis now maps arrays to flops one element per word, splits flops to
bits and keeps them through generic synthesis, and keeps the read
registers (``-nordff``). On the first frozen RTL the check passed on the
synthesized netlist and on the placed database of the same synthesis:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 526 s
           pass registers: 6138 of 6565 registers' next states proved equal to the RTL
           pass macros: 2104 of 2104 macro inputs proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
           note: not a full proof: 427 of 21806 compare points rest on 20000 random cycles

=================================  ===========  ===========
Figure                             Before       After
=================================  ===========  ===========
Flops (first frozen RTL)           6,457        6,535
Cells after synthesis              55,640       55,769
Registers differing or unpaired    1,799        0
=================================  ===========  ===========

The 'tool:' row is withdrawn. The placed timing on that synthesis fell
from +0.098 ns to +0.004 ns with ideal clocks, one run each.

2 electrical
============

Run route-3 passed every load but two:

.. code-block:: text

   bank_read_data[10]$_DFF_P_/Q            0.30    0.31   -0.01 (VIOLATED)

The net ran from the flop beside capture bank 0 at (205, 600) to its two
loads at y = 660 and to the scan input of the next flop at y = 323. The
global-route parasitics gave it 0.153 pF, well inside 300 fF with the 40%
repair margin. The detailed route took 1,425 um, 1,066 um of it on Metal5,
and extracted at 0.304 pF. A fit of extracted capacitance against routed
length by layer over 15,919 nets gave 0.142, 0.150, 0.154 and 0.160 fF/um
on Metal2 to Metal5, while the flow estimated Metal5 at the kit flow's
0.086 fF/um. Metal5 shares its tracks with the grid straps, which the
estimate does not see. Repair at global route therefore never saw the
load. Over the 8,018 nets above 20 fF the median ratio of extracted to
estimated capacitance was 0.81, while the Metal5-heavy nets reached 2.0 to
2.7.

The flow now estimates Metal5 at the extracted 0.160 fF/um. The closing ECO
also runs when an extracted load or slew misses, and repairs those first.
On route-3's own routed database the ECO repaired both loads (7 buffers)
and three hold endpoints, with no router violation.

3 routing, lvs, parasitics and drc
==================================

The closing ECO of route-1 and route-2 left trunk nets open, and route-3
took the trunk's non-default rule off for the ECO's route. The trunk then
stayed whole, but every segment was written at default width:

.. code-block:: text

   layer            rule      default
   Metal4            0.0       4625.5
   Metal5            0.0       3429.4
   FAIL   28 trunk segments at default width on Metal4/Metal5

The ECO was run again on route-3's routed database with the rule left on
the trunk. It routed 17 nets again with no violation, and every trunk
segment on Metal4 and Metal5 kept the rule's width:

.. code-block:: text

   layer            rule      default
   Metal2          980.7         15.4
   Metal3         1316.4          0.0
   Metal4         3650.6          0.0
   Metal5         1922.2          0.0
   15 trunk nets, 15 expected
   trunk widths: PASS

The widths are read back from the final DEF by flow/lib/trunk_widths.py,
which fails on a narrow, missing or unrouted trunk net
(tests/cases/narrow_trunk.def) and runs in the final stage and in
``make signoff``. The opens of route-1 and route-2 were not reproduced.

4 hold at global route
======================

Run route-4 took the first frozen RTL through the flow with the Metal5
estimate of section 2. With Metal5 at its extracted figure, setup after
the repairs at global route read -0.021 ns, and hold repair on
global-route parasitics then placed 10 of about 420 buffers in 25 minutes.
A stack trace showed each trial buffer rerouting its neighbourhood
(``GlobalRouter::updateDirtyRoutes`` from ``RepairHold::makeHoldDelay``),
and most trials were undone for setup.

Hold is now repaired on placement estimates (521 buffers in under a
minute), the new nets are routed when the incremental route ends, and a
second pass on the routes with a 0.05 ns margin mends what the estimate
passed. Route-4 without the second pass left two capture-bank data inputs
at -0.135 ns at the slow corner, against the macros' own hold of 0.87 ns:

.. code-block:: text

   bank_write_data[3]$_DFFE_PN0P_ -> u_capture_bank_1.u_macro/A_DIN[3]
      0.870    2.064   library hold time
              -0.135   slack (VIOLATED)

On its routes, 39 endpoints at both corners lay within the second pass's
margin. Route-4 was stopped after global route, since the closing run
followed on the second frozen RTL.

5 Parasitic corners
===================

The sign-off command times the slow corner with the extracted capacitance
scaled by 1.12 and the fast corner by 0.88, and the hand-off reports of
route-3 showed -0.074 ns of setup at the slow corner on those files with
the kit's cell Liberty, where the flow's final stage had read +0.228 ns on
the nominal extraction. Extraction now writes both corner files, and the
final stage and its ECO time each corner on its own file.

The cell Liberty also differs. The flow reads the kit's files (revision
0.1.4), while sign-off reads the copy in the installed flow scripts
(revision 0.1.3). On the same SPEF sign-off gave +0.188 ns where the
kit's files gave -0.074 ns, so the flow's timing is the stricter of the
two and was kept.

6 Closing runs
==============

Run close-1 took the second frozen RTL to global route with the flow of
commit 75e091e. Setup read -0.261 ns there, on paths from the capture
banks' read data to their output registers:

.. code-block:: text

   7.034    9.285 ^ u_capture_bank_2.u_macro/B_DOUT[14]
   0.157    9.442 ^ wire30903/X (sg13g2_buf_8)
   ...
   0.155   10.081 ^ bank_read_data[46]$_DFF_P_/D (sg13g2_sdfrbpq_1)
           -0.261   slack (VIOLATED)

Placement had pulled the output registers of the banks toward their loads,
across the bank, so that 7.0 ns of access time was followed by four
buffers. Every SRAM output register is now set in front of its pin before
the chains are stitched (flow/ebro_acq/macro_registers.tcl, 244 flops),
and close-1 was stopped.

Run close-2 took the same synthesis through the placement fix to GDS.
Setup at global route read -0.181 ns on the operand load of the start
phase's CORDIC, and +0.082 ns once extracted at the slow corner with
capacitance scaled by 1.12. The closing ECO inserted 33 hold buffers, routed
74 nets again with no violation, and kept every trunk segment at the
rule's width. The first sign-off of its database, at commit e1db1aa, and
``make signoff`` at 447744e judged the same layout. The figures are listed
below.

==========================================  ===================  ====================
Figure                                      route-2 and route-3  close-2
==========================================  ===================  ====================
Setup, func, slow                           +0.154, +0.188       +0.384
Hold, worst                                 +0.056, +0.059       +0.067 (fast)
rtl                                         fail (1,799 regs)    pass, 7 of 7
routing, lvs, parasitics                    fail, pass           pass
DRC markers                                 7, not run           0
Antenna                                     1 net, pass          pass
Electrical                                  4 misses, 2 loads    1 slew
Trunk segments at default width             0, 8,055 um          0
Clock skew (clock report, extracted)        0.59, 0.46           0.665
Placed cells, cell area                     66,478               72,311, 1.122 mm2
Power, workload                             62.7 mW              66.2 mW
==========================================  ===================  ====================

Two misses remain. The closing ECO left the write address A_ADDR[2] of
capture bank 1 on an sg13g2_buf_2 that drives 850 um, at 0.768 ns of slew
against 0.595 ns, and a repair of slew and load after the hold repair did
not change it, because the ECO judges a rerouted net on estimates. (This
record first named the hold repair as the source of the buffer; section 7
shows that the fanout repair put it there.) The clock report gives 0.665 ns of skew against 0.6 ns, set by
the capture read region's early flops and the late sync and classifier
regions (specification, section 10.10). The trunk arrives at 0.856 ns
against its limit of 1.5 ns, so the far gates can move toward their sinks.
Neither miss was fixed in run close-2; section 7 gives the causes found
afterwards and the fixes.

``make signoff`` then built the views on sign-off's SPEF and read them
back, wrote the hand-off reports (+0.081 ns of setup at the slow corner and
+0.050 ns of hold at the fast corner with the kit's cell Liberty) and ran
the project's checks. Every check passed and failed on its bad input,
except the clock report:

.. code-block:: text

   FAIL   insertion, 6749 sinks                         2.631      <= 2.60
   FAIL   skew                                          0.665      <= 0.50
   PASS   scan_shift  8 chains, 1219 cycles
   EQUIV PASS 1002384 cycles, 8721030 outputs compared, 67 output bits toggled
   trunk widths: PASS

A pipeline register on the CORDIC's operands was written and passed the
testbench, and a run with it was stopped at detailed routing once close-2's
setup was met without it. The RTL stays as frozen.

7 Electrical and skew misses of close-2
=======================================

7.1 The write-address slew
--------------------------

The net in the routed database before the ECO (``8_route.odb``) and in the
final one, read with the slow corner's SPEF:

.. code-block:: text

   8_route: wire30830 (sg13g2_buf_16 at 572, 637) drives 9 loads:
            load_slew30829, place28624, A_ADDR[2] and six antenna diodes
   9_final: fanout31674 (sg13g2_buf_2 at 764, 640) drives 8 of them,
            3 near itself and 5 at 378, 1,075 to 1,113 (A_ADDR[2]);
            wire30830 drives fanout31674 and one diode
            u_capture_bank_1.u_macro/A_ADDR[2]  0.60  0.79  -0.19 (VIOLATED)

The antenna repair after detailed routing had put six diodes on the net,
so that it had 9 loads against the Liberty's fanout limit of 8. The ECO's
first repair, on global-route estimates, mended the fanout with the
smallest buffer that its estimate allowed, placed at the eastern group of
loads, and that buffer then drove the 850 um to the bank. The final stage
had counted slew and load misses before the ECO but not fanout, and it did
not judge the ECO's result on extraction at all.

The ECO now builds its buffers from sg13g2_buf_4 and larger, the final
stage counts fanout as well (read from ``report_check_types``, because
``sta::max_fanout_violation_count`` crashed on this database), and after
the ECO the database is extracted and judged again: a driver of a net that
still breaks a slew, load or fanout limit at either corner takes the
strongest master of its family, and the database is routed, written and
extracted once more. Run again on close-2's routed database, the stage
inserted the same 33 hold buffers, routed 74 nets again, and ended with

.. code-block:: text

   eco: 0 drivers on nets over a limit on extracted parasitics
   final: 0 slew, load and fanout misses on the final extracted parasitics

with setup and hold met at both corners, so the second round did not run.

7.2 Clock skew
--------------

The tree stage of close-2 padded every region until its latest leaf met
the deepest leaf, which on the stage's global routes was the capture
region's, beside its banks (2.776 ns). Those leaves read 0.26 to 0.38 ns
later on global routes than once extracted, where other regions' leaves
read 0.10 to 0.17 ns later, so the other regions were padded too far. The
capture region's own early leaves, near its gate, were never padded:

.. code-block:: text

   region            global route (7_groute)   extracted (9_final)
   capture           2.124 .. 2.681            1.967 .. 2.400
   classifier        2.590 .. 2.797            2.394 .. 2.593
   sync              2.708 .. 2.750            2.596 .. 2.631
   equalizer         2.288 .. 2.765            2.189 .. 2.547

The leaves are now padded into a window of 0.35 ns below the deepest leaf,
which is never moved: a region is padded as a whole while its latest leaf
stays inside the window, and then each leaf net whose earliest register
or macro clock pin lies below the window gets a pad of its own
(specification, section 10.1). On close-2's placement the tree stage put
65 leaf pads, and the clock report at global route read 0.377 ns of skew
(was 0.673 ns) and 2.734 ns of insertion (was 2.797 ns).

7.3 Run close-3
---------------

Run close-3 was ``make signoff`` at commit f1b3252, with both fixes above,
in a fresh clone with an empty build folder. The tree stage put the same 65
leaf pads as on close-2's placement, and on the final database the clock
report passed every figure (0.370 ns of skew, 2.521 ns of insertion), but
on parasitics in which four trunk nets were open (section 7.4), so those
figures do not stand. The ECO inserted 24 hold buffers and routed 58 nets again, and the stage ended
with no slew, load or fanout miss on its extraction. Sign-off's antenna
check then failed on one of the rerouted nets:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 105 s
         fail nets: 1 nets break an antenna rule: net31664 on Metal4 at
         _150123_/A (ratio 247.11, at most 200.00)

OpenROAD's ``check_antennas`` finds the same net on that database; the
ECO had routed again without checking antennas. The run was stopped, and
the ECO's route now checks antennas and adds diodes in up to six rounds, as
the routing stage does (commit a4247d2). Run again on close-3's routed
database, the ECO mended the net in its second round. Its diode gave the
net of fanout31665, a buffer of the ECO's repair, a ninth load, so the
electrical round gave fanout31665 the strongest master (sg13g2_buf_16), and
its repair split the loads onto a new buffer, fanout31691; the round routed
3 nets again, and its own antenna repair added a diode to fanout31691's
net, which so has 9 loads, one of them a diode. ``signoff run --only
electrical,antenna`` on that database passed both (19 of 19 electrical
items; "antenna diodes count as capacitance, and not as fanout").

The final stage counts antenna diodes as fanout, where sign-off sets them
aside, so its last line reported one fanout miss (fanout31691, 9 loads, one
of them a diode) that sign-off passes, and the ECO ran a round for it. The
count was left as it is, since it errs on the strict side.

7.4 Run close-4
---------------

Run close-4 was ``make signoff`` at commit a4247d2 in a fresh clone with an
empty build folder. Every stage up to the final one gave the same figures
as close-3, and the final stage took the path of section 7.3 (58 nets
routed again, two antenna rounds, one electrical round). Sign-off passed
antenna, electrical, slack, equiv, crossings, bench, coverage and the
other checks that had ended, and failed two:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 188 s
         fail slow_1p08V_125C: 4 of 72368 loaded nets have no or partial
         parasitics (unrouted or open?): clock_trunk_spine_1_out,
         clock_trunk_capture_0_out, clock_trunk_sync_0_out,
         clock_trunk_classifier_1_out
   FAIL  clocks       11 of 13 items passed, 340 s
         fail slew/func/typ_1p20V_25C: 161.44 ps (at most 150),
         core_alive$_DFF_PN0_/CLK; 1 of 6826 pins over

The run was stopped there. Walking each net of the final extraction from
its driver over its resistors (flow/lib/spef_opens.py) gives the same four
nets, with the pins left out:

.. code-block:: text

   clock_trunk_spine_1_out 7 clock_trunk_classifier_0:A clock_trunk_capture_0:A
                             clock_trunk_equalizer_0:A clock_trunk_sync_0:A
   clock_trunk_capture_0_out 2 clock_trunk_capture_1:A
   clock_trunk_sync_0_out 2 clock_trunk_sync_1:A
   clock_trunk_classifier_1_out 3 u_gate_classifier.u_cell:CLK ANTENNA_122:A

The extraction of the routed database before the ECO has no open net, and
close-3's final database, with one ECO route, has the same four, so the
ECO's detailed route breaks trunk wires that it rips up near the split
point; close-2's ECO had not. The final stage now walks its extraction the
same way and routes every open net again (its wires removed, one load
disconnected and connected again so that the incremental global route
gives it new guides), up to twice. On close-4's final database one such
round joined all four nets (0 open of 72,368). The walk fails on
tests/cases/open_net.spef, and ``make signoff`` runs it on the final
extraction (``make spef-opens``).

The flop core_alive hangs on an upper net of the ungated tree, beside four
tree buffers, 780 um from that net's sg13g2_buf_16; the tree builder put it
there in close-2 as well. The tree stage now gives every register or macro
that lies more than 200 um from the driver of such a net a pad beside it,
before the window padding (5 pads on this placement).

7.5 Run close-5, the closing run
--------------------------------

Run close-5 was ``make signoff`` at commit e09a649 in a fresh clone with an
empty build folder, in one piece. The tree stage put 5 pads for registers
far out on upper tree nets, then the region pads and 65 leaf pads. The
final stage's ECO inserted hold buffers and routed 76 nets again; its
electrical round found one driver over a limit on the extraction, the
hold delay cell hold31399, and left it, as the round then left delay
cells; its open-net round found clock_trunk_spine_1_out open again and
routed it, after which the extraction had no open net. Sign-off:

.. code-block:: text

   PASS  parasitics, antenna, routing (0 of 72427 signal nets open),
         clocks (clock slew at typical 65 ps), slack, drc (862 rules),
         lvs, rtl, equiv, gatesim, mutants, coverage, bench, ir, power,
         macros, grid, crossings, placement, structure, size, corners,
         sdc, constrained, exceptions, design, lock, goals
   FAIL  electrical   17 of 19 items passed, 210 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         hold31399/X 331.5 fF (at most 300)
   SIGNOFF FAIL ebro_acq (not signed off): 28 passed; failed: electrical

The verdict is FAIL and not OPEN because the electrical row had been taken
off signoff/pending before close-3. hold31399 is a hold delay cell
(sg13g2_dlygate4sd3_1) on the scan input of bank_read_data[64], which
stands in front of capture bank 1's pin at the west edge; the routed wire
to it detours round the bank. The electrical round now gives such a cell
an sg13g2_buf_8 of its own (commit 380e8c4). Applied by a script to
close-5's final database, the round routed 2 nets again and the new
extraction had no slew, load or fanout miss; its route opened three trunk
nets, which the final stage's open-net round routes again but the script
did not. No full run has used the fix.

The clock report on the final database:

.. code-block:: text

   PASS   trunk arrival, latest gate                    0.888      <= 1.50
   PASS   trunk spread over the gates                   0.031      <= 0.15
   FAIL   insertion, 6749 sinks                         2.631      <= 2.60
   PASS   skew                                          0.406      <= 0.50
   PASS   flops behind a gate, 5815 of 6739             0.863      >= 0.85
   PASS   gating setup, least                           4.935         >= 0
   PASS   port registers, 106, from mean               +0.207      <= 0.30

The latest sink is u_classifier.read_data[1], behind clock_leaf_pad_1,
the first of the 5 pads for registers far out on upper tree nets; the pad
is put before the window padding and is not held inside the window, so it
moved that register 0.03 ns past the design target. Skew met its target
with 0.094 ns to spare. Close-3 and close-4 had read 2.521 ns of insertion
on extractions with open trunk nets, which made the trunk look 0.08 ns
faster.

The figures of close-5 against close-2:

==========================================  ==================  ====================
Figure                                      close-2             close-5
==========================================  ==================  ====================
Setup, func, slow                           +0.384              +0.403
Hold, worst                                 +0.067 (fast)       +0.056 (fast)
Electrical                                  1 slew              1 load
Clock skew (clock report, extracted)        0.665               0.406
Clock insertion (clock report, extracted)   2.631               2.631
Clock slew at flops, typical                136 ps              65 ps
Placed cells, cell area                     72,311, 1.122 mm2   72,383, 1.123 mm2
Power, workload                             66.2 mW             66.5 mW
DRC markers                                 0                   0
==========================================  ==================  ====================

In the same ``make signoff`` the views were built on sign-off's SPEF and
read back, the hand-off reports were written, and the project's checks ran
on the final database; every check passed and failed on its bad input
except the clock report, which failed on the insertion target.

7.6 Run close-6, the closing run
--------------------------------

The latest sink of close-5 was traced in its tree-stage database. The far
register pads of section 10.1 of the specification count a net as upper
when one of its loads is a buffer or inverter; the net of
u_classifier.read_data[1] was a leaf net of six registers whose seventh
load was clkload170, a dummy load of the tree builder (an sg13g2_inv_2
with no output net). The register lay 294 um from its sg13g2_buf_16, so
it took clock_leaf_pad_1, and the pad's delay set the insertion of the
block. The other four far pads of close-5 sit on true upper nets of the
ungated tree (369 to 817 um out). The fix (commit da43f4e) counts only a
buffer that drives a net. Rerun from the placed database of close-5, the
tree stage put 4 far pads, and the classifier's latest leaf on its global
routes fell from 2.789 ns to 2.674 ns, below the deepest leaf (2.776 ns);
every other line of the stage's log was unchanged.

Run close-6 was ``make signoff`` at commit da43f4e in a fresh clone with
an empty build folder, in one piece, and took 9,375 s. Its placed
database equals close-5's byte for byte. The tree stage put 4 far pads,
14 region pads and 65 leaf-net pads. The final stage's ECO inserted 5
buffers for slew and fanout and 27 hold buffers and routed 64 nets again;
its electrical round found three drivers over a limit on the extraction
and upsized them (two buffers to sg13g2_buf_16, one flop to
sg13g2_sdfrbpq_2), and found no hold delay cell over a limit, so the
buffer after such a cell (commit 380e8c4) was not used in this run. Its
open-net round found clock_trunk_spine_1_out and clock_trunk_sync_0_out
open and routed them again, after which the extraction had no open net
and every trunk net kept its rule's width. Sign-off:

.. code-block:: text

   PASS  lock, design, size, structure, placement, bench, crossings,
         antenna, grid, equiv, coverage, parasitics, electrical (19 of 19),
         corners, slack, constrained, clocks, exceptions, sdc, power,
         routing, ir, lvs, macros, gatesim, rtl, mutants, drc, goals
   N/A   frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ebro_acq: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record

The electrical check notes that it counts antenna diodes as capacitance
and not as fanout. The flow's final report and the hand-off reports count
them, and list one fanout miss, fanout31696/X with 8 loads and 2 diodes
against 8.

The clock report on the final database:

.. code-block:: text

   PASS   trunk arrival, latest gate                    0.876      <= 1.50
   PASS   trunk spread over the gates                   0.033      <= 0.15
   PASS   insertion, 6749 sinks                         2.552      <= 2.60
   PASS   skew                                          0.354      <= 0.50
   PASS   flops behind a gate, 5815 of 6739             0.863      >= 0.85
   PASS   gating setup, least                           4.946         >= 0
   PASS   port registers, 106, from mean               +0.201      <= 0.30

The latest and earliest sinks both lie in the equalizer region
(seed_data[10] at 2.552 ns, an equalizer lane register at 2.198 ns); the
classifier's latest sink is now 2.514 ns.

The figures of close-6 against close-5:

==========================================  ==================  ====================
Figure                                      close-5             close-6
==========================================  ==================  ====================
Sign-off verdict                            FAIL (electrical)   PASS
Setup, func, slow                           +0.403              +0.418
Hold, worst                                 +0.056 (fast)       +0.026 (fast)
Electrical                                  1 load              none
Clock skew (clock report, extracted)        0.406               0.354
Clock insertion (clock report, extracted)   2.631               2.552
Clock slew at flops, typical                65 ps               65 ps
Placed cells, cell area                     72,383, 1.123 mm2   72,377, 1.123 mm2
Power, workload                             66.5 mW             66.5 mW
DRC markers                                 0                   0
==========================================  ==================  ====================

In the same ``make signoff`` the views were built on sign-off's SPEF and
read back, the hand-off reports were written, the layout picture was
drawn, and the project's checks ran on the final database: the flow
checks of both modes, the floorplan check with all eight chains traced,
the clock report, the shift simulation through the eight chains (1,219
cycles), the four-state simulation of the RTL and the placed netlist (631
checks each), the lockstep simulation (1,002,384 core cycles), the
trunk widths (15 of 15 nets)
and the open-net walk (0 of 72,377 nets open) passed, and each of the 14
bad inputs was detected. make signoff exited 0.

