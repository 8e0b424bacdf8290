.. ============================================================================
.. release_1.2.rst    Runs of release 1.2 and their findings
.. ============================================================================

=====================
Release 1.2 runs
=====================

Release 1.2 adds spare cells, a derived power grid and an abstract whose
pins the chip can reach to the block of release 1.1, with the RTL frozen at
commit 26414d8. The runs below decided its flow. Each section gives the
tool's lines, the cause found, the fix and the figures before and after.

1 Trunk nets opened by the closing ECO
======================================

In every closing run of release 1.1 the final stage's open-net round found
two to four trunk nets open after the closing ECO and routed them again.
Run base-1 is ``make route`` at commit 22fe5e4 (the flow of release 1.1)
from an empty build folder. Its routed database has 15 trunk nets and no
net of two or more pins without wires, so the routing stage and its
antenna rounds open nothing.

Run eco-1 is the final stage of commit a0c4ae9 on base-1's routed
database. That commit copies each trunk net's wires before every
incremental global route of the ECO and puts them back where the route
dropped them, because the global router destroys the wires of every net
that it marks dirty. The ECO's log shows that this never happened here:

.. code-block:: text

   eco: repair, 64 nets routed again
   eco: repair, global route, 0 trunk nets given back their wires:
   eco: repair, 0 nets without wires after the detailed route:

The extraction of the ECO's repair round still found the same two nets
open as in run close-6:

.. code-block:: text

   FAIL   spef_opens: 72376 nets, 2 open
   clock_trunk_spine_1_out 7 clock_trunk_classifier_0:A clock_trunk_capture_0:A ...
   clock_trunk_sync_0_out 2 clock_trunk_sync_1:A

The wires of both nets were compared before and after the ECO. The
detailed router had ripped up the spine's Metal5 run along the north strip
(x 377 to 714 um, y 1,445 um) and a 497 um Metal4 piece of the sync branch
near x 715 um, and had routed them again on Metal2 and Metal3, where the
trunk's rule gives no width, without joining the new pieces to the rest of
each net. The router's first pass over the ECO reported 207 violations, 42
of them Metal4 and Metal5 spacing, and it rips up every net in a region
that holds one, the trunk's wide wires included. The cause is the detailed router's own rip-up of trunk segments in a
repaired region, not wires that the global router dropped. The copy and
restore of commit a0c4ae9 therefore does not prevent it, and it
was later found to do harm and taken out (section 4).

Run eco-2 repeated eco-1 with each unchanged trunk net held out of the
router: before each detailed route of the ECO its wires were written as
special wires of the net, its guides were set aside and the net was made
special, so that the router would take the trunk as fixed metal, and after
the route the net's own wires and guides were put back. The copy and its
return were seen to give the same wires, shape for shape, on base-1's
routed database. The detailed route itself ran through its iterations and
then stopped while writing its result back:

.. code-block:: text

   eco: 15 trunk nets held as special wires
   [ERROR DRT-0300] Preferred access point is not found
   Error: final.tcl, 55 DRT-0300

The router keeps no pin access for the pins of special nets in a session
that made them special after reading the database, so this way of holding
the trunk does not serve. Holding the trunk in a scratch session read from
the DEF, with the rerouted nets' wiring spliced back into the database, was
not tried.

What served was the opposite: the open-net round of every closing run had
routed its trunk nets afresh, in the same session and from new guides, and
joined them (close-6, close-8). Run eco-3 is the final stage of commit
c368ab1 on close-7's routed database, the database on which close-8's ECO
opened four trunk nets. Each ECO round now moves one load of every trunk
net off it and back, which marks the net for the incremental global route,
and destroys its wires with those of the repaired nets, so that the
detailed router builds the whole trunk in the session of the repair:

.. code-block:: text

   eco: repair, 15 trunk nets routed again from new guides
   eco: repair, 89 nets routed again
   eco: repair, 0 nets without wires after the detailed route:
   eco: repair, antenna round 2, 0 nets in violation
   final: 0 slew, load and fanout misses on the final extracted parasitics
   final: 0 nets open on the extraction:
   trunk widths: PASS

The ECO made the same edits as close-8's (7 buffers for slew and load, 30
hold buffers, 2 antenna diodes). No trunk net was open on the extraction,
so no open-net round ran, and the final stage took 2,060 s against close-8's
2,947 s. The trunk lies where the routing stage's guides put it: 3,442 um
on Metal5 and 32 um on Metal3, against 2,439 um and 1,024 um in close-8,
whose open-net round had routed four trunk nets again on Metal3. The clock
report on eco-3's extracted database:

.. code-block:: text

   PASS   trunk spread over the gates                   0.040      <= 0.15
   PASS   insertion, 6749 sinks                         2.565      <= 2.60
   PASS   skew                                          0.338      <= 0.50
   PASS   flops behind a gate, 5815 of 6739             0.863      >= 0.85
   PASS   gating setup u_gate_classifier.u_cell         5.153         >= 0

The open-net round and the open-net walk stay, as a check that now finds
nothing to route. Run rel-12 (section 7) confirms the fix in a full run.

2 Spare cells
=============

Run spare-1 took the flow with the spare cells of commit 2f48166 from an
empty folder to global routing. The floorplan stage placed 62 clusters
(744 gates and 248 ties) FIRM before any placement:

.. code-block:: text

   spares: 62 clusters of 12 gates and 4 ties, 32.2 x 7.6 um

The first build of that stage left 1,612 supply pins of the spares open,
which the flow check caught: the spares' dont_touch flag bars any later
connection, so the grid's global connection could not reach them. The
spares now take their supply pins as they are placed. The flow check then
reported the 124 spare flops' tied clock pins as unclocked register pins,
and it now counts those apart and fails on any other. The floorplan check
failed on the bad input spares_bad.tcl (a missing NAND2, an open input, a
tie with 13 loads, a spare flop in a chain, a spare left PLACED and a
cluster moved 120 um) and passed on the placed database. Sign-off's
structure, equiv, crossings and rtl checks, run on spare-1's placed
database, passed with no entry for the spares (rtl 7 of 7 items; equiv
6,830 of 6,830 registers). The tree stage left the spare flops alone, and
the regional gate sites were those of base-1. The placed timing against
base-1 is listed below, at the slow corner with ideal clocks.

==============================  ====================  ====================
Figure                          base-1                spare-1
==============================  ====================  ====================
4_global WNS, TNS, failing      -0.794, -16.92, 43    -0.660, -12.24, 35
5_place WNS                     0.000                 0.000
7_groute WNS, TNS, failing      -0.183, -2.73, 38     -0.287, -7.76, 65
Design area at 5_place          1,867,811 um2         1,883,411 um2
==============================  ====================  ====================

Run spare-1 was stopped in detailed routing, to free the machine for the
closing run.

3 Grid and abstract
===================

The review of the changed floorplan and grid (Ebro-ACQ design review,
section 6) found that the straps of release 1.1, starting 13.6 um inside
the core, left the VDD rails 51 um (west) and 67 um (east) beyond their
last via stack, which at the peak estimate breaks the block's 9 mV share
of the drop (finding G1). Centred 2 um inside the core, the straps give 31
of each net, and a grid stage on spare-1's floorplan gave:

.. code-block:: text

   VDD 31 straps first 48.78 last 2316.78
   VSS 31 straps first 10.98 last 2278.98

The abstract of release 1.1 obstructed Metal1 to TopMetal1 over the whole
outline, over every strap and signal pin. The views now leave every pin
shape open by its layer's spacing. Written from a copy of base-1's placed
database, the new abstract passed the read-back and the release 1.1 form
of it failed:

.. code-block:: text

   PASS   abstract signal pin shapes clear of obstructions (0 of 150 covered)
   PASS   test top VDD straps reached from TopMetal2 (1350 TopVia2 cuts on 30 straps, ...)
   FAIL   abstract VSS pin shapes clear of obstructions (31 of 31 covered)
   FAIL   abstract signal pin shapes clear of obstructions (150 of 150 covered)
   FAIL   test top VDD straps reached from TopMetal2 (0 TopVia2 cuts on 30 straps, 1350 more under an obstruction, 30 without)

4 Run close-7
=============

Run close-7 was ``make signoff`` at commit a0c4ae9 in a fresh clone with
an empty build folder. Every stage up to detailed routing ran in one piece
(1_synth 172 s, 4_global 402 s, 6_cts 384 s, 7_groute 582 s, 8_route
3,072 s, on a machine shared with other runs). The routing stage left no
router violation and no net without wires, and the final stage's ECO
found no electrical miss after its repair round. Its extraction found four
trunk nets open, and the open-net round routed them again without joining
them:

.. code-block:: text

   final: 4 nets open on the extraction: clock_trunk_capture_0_out clock_trunk_spine_1_out
          clock_trunk_ungated_1_out clock_trunk_timing_0_out
   eco: reroute, 4 nets routed again
   final: 4 nets open on the extraction: clock_trunk_capture_0_out clock_trunk_spine_1_out
          clock_trunk_ungated_1_out clock_trunk_timing_0_out

In each open net a Metal4 segment between two Metal4 to Metal5 vias was
missing (clock_trunk_capture_0_out, for example, has its vias at
x 771.2 um, y 854.6 and 1,083.5 um, and no wire between them). In close-6
the same round had joined both of its open nets at the first try. The ECO
script differs from close-6's only in the copy and return of the trunk's
wires of commit a0c4ae9, whose copies were made and destroyed between
detailed routes of one session. The router keeps its own database of the
routes in a session and follows the database's changes through callbacks,
and the log carries 45 warnings of the form

.. code-block:: text

   [WARNING ODB-0062] This wire has no net

at the points where the copies were destroyed. Since the copy never
returned a wire in eco-1 or close-7, it was taken out (commit c4dd789),
and the run was stopped in its second open-net round, before sign-off.
Whether the copies or the changed layout kept the round from joining the
nets is decided by run close-8 (section 5), which runs the final stage
again without them.

5 Run close-8, the closing run
==============================

Run close-8 was ``make signoff`` at commit c4dd789 in the build folder of
close-7. Commit c4dd789 changes only the final stage's ECO script against
a0c4ae9, so make kept close-7's stages from synthesis to detailed routing,
whose inputs are unchanged, and ran the final stage, the GDS, sign-off, the
views, the reports, the picture and the project's own checks. It is
therefore not one ``make signoff`` from an empty folder: its stages up to
routing come from close-7's run at a0c4ae9 (section 4). The final stage
took 2,947 s. Its ECO inserted 7 buffers for slew and load and 30 hold
buffers, routed 74 nets again and added 2 antenna diodes, and its
extraction then had no slew, load or fanout miss. It opened the same four
trunk nets as close-7's, and this time the open-net round joined them at
the first try:

.. code-block:: text

   final: 4 nets open on the extraction: clock_trunk_capture_0_out clock_trunk_spine_1_out
          clock_trunk_ungated_1_out clock_trunk_timing_0_out
   eco: reroute, 4 nets routed again
   final: 0 nets open on the extraction:
   trunk widths: PASS

So the copies of commit a0c4ae9 had kept close-7's round from joining the
nets, and without them the round works as in close-6.

Sign-off on close-8's database, in the clone of the build, gave:

.. code-block:: text

   PASS  design, size, structure, placement, bench, crossings, antenna,
         equiv, grid, coverage, parasitics, electrical (19 of 19), slack,
         corners, constrained, clocks, exceptions, sdc, power, routing,
         lvs, rtl, ir, gatesim, macros, mutants, drc, goals
   N/A   lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ebro_acq: 28 passed; not applicable: lock, frozen,
         rebuilt, levels, faults, record

The lock check had nothing to compare in the clone's folder, which has no
locked limits beside it; the release run of section 6, from the project's
own folder, compared them. The clock report on the extracted final
database met every target:

.. code-block:: text

   PASS   trunk arrival u_gate_capture.u_cell           0.885      <= 1.50
   PASS   trunk spread over the gates                   0.029      <= 0.15
   PASS   insertion, 6749 sinks                         2.575      <= 2.60
   PASS   skew                                          0.351      <= 0.50
   PASS   flops behind a gate, 5815 of 6739             0.863      >= 0.85
   PASS   gating setup u_gate_classifier.u_cell         5.149         >= 0
   PASS   port registers, 106, from mean               +0.245      <= 0.30

The figures of close-8 against close-6, the closing run of release 1.1,
are listed below.

==========================================  ==================  ====================
Figure                                      close-6             close-8
==========================================  ==================  ====================
Sign-off verdict                            PASS                PASS
Placed cells                                72,377              73,336 (992 spares)
Cell area, utilization                      1.123 mm2, 58.8%    1.140 mm2, 59.3%
Setup, func, slow                           +0.418 ns           +0.570 ns
Setup, shift, slow                          +24.17 ns           +23.79 ns
Hold, worst                                 +0.026 ns (fast)    +0.067 ns (fast)
Clock skew (clock report, extracted)        0.354 ns            0.351 ns
Clock insertion (clock report, extracted)   2.552 ns            2.575 ns
Clock slew at flops, typical                65 ps               115 ps
Power, workload                             66.5 mW             67.2 mW
Static IR drop                              0.137% (1.6 mV)     0.165% (1.98 mV)
TopMetal1 straps                            61                  62
DRC markers, router violations              0, 0                0, 0
Trunk nets opened by the ECO                2                   4, joined again
make signoff                                9,375 s             5,721 + 9,694 s (1)
==========================================  ==================  ====================

(1) close-7's stages up to routing, then close-8's ``make signoff`` from
the final stage on, on a machine shared with other runs.

The clock slew at the flops rose from 65 ps to 115 ps against the limit of
150 ps, and the static drop from 1.6 mV to 1.98 mV, within the block's
9 mV share (specification, section 8.4.2). Neither rise was traced in this
release.

In the same ``make signoff`` the views were built on sign-off's SPEF and
read back, every strap was reached from the test top's TopMetal2 (1,395
TopVia2 cuts on the 31 VDD straps and 1,302 on the 31 VSS straps) and no
pin was covered, and the project's checks passed on the final database:
the flow checks of both modes, the floorplan check with its spare cells
(62 clusters, 744 gates and 248 ties) and all eight chains traced, the
clock report, the shift simulation through the eight chains, the
four-state simulation of the RTL and the netlist, the lockstep simulation
(1,002,384 cycles), the trunk widths (15 of 15), the open-net walk (0 of
72,544 nets open) and the five mutant proofs. Each of the 21 bad inputs was
detected. ``make signoff`` exited 0 after 2 h 42 min.

6 Release check on close-8
==========================

``signoff run signoff/ebro_acq.toml --release -j 8`` ran once on close-8's
database, from the project's own folder, where the locked limits lie
beside it. It took 2,301 s, and its verdict was SIGNOFF PASS: 30 checks
passed, the lock and the record of runs/signoff.csv among them, and
frozen, rebuilt, levels and faults do not apply (runs/release_1.2.txt as
of commit 90d7604; the file now holds rel-12's release check). Its
DRC left out the kit's extra rules, as the command does for a release of
over 10,000 cells, and density was not checked.
This database is not the release's: release 1.2 is the build of run
rel-12 (sections 7 and 8).

7 Run rel-12, the closing run
=============================

Run rel-12 was ``make signoff`` at commit 2d7f1e3 in a fresh clone with an
empty build folder, in one piece. Against close-8's commit, 2d7f1e3 routes
the clock trunk afresh in every ECO round (section 1), writes each timing
model from the SDC without its driving cells (section 9), and adds the
bench case that catches mutant 31 (section 10). The stages took:

.. code-block:: text

   1_synth 149 s, 2_floorplan 12 s, 3_grid 7 s, 4_global 304 s, 5_place 66 s,
   6_cts 318 s, 7_shift 922 s, 7_groute 533 s, 8_route 2,969 s, 9_final 1,771 s,
   9_gds 14 s

The routing stage ended with no router violation. Its database and the
final stage's extraction before the ECO equal close-7's (setup +0.239 ns,
hold -0.060 ns, 7 slew, load and fanout misses), so the ECO made the same
edits as in eco-3: 7 buffers for slew and load, 30 hold buffers and 2
antenna diodes, with 89 nets routed again, the 15 trunk nets among them.
No net was open on the extraction and no open-net round ran:

.. code-block:: text

   eco: repair, 15 trunk nets routed again from new guides
   eco: repair, 0 nets without wires after the detailed route:
   final: 0 slew, load and fanout misses on the final extracted parasitics
   final: 0 nets open on the extraction:
   trunk widths: PASS

Sign-off in the clone, with --record, gave:

.. code-block:: text

   PASS  design, size, structure, placement, bench, crossings, antenna,
         equiv, grid, coverage, parasitics, electrical (19 of 19), slack,
         corners, exceptions, constrained, clocks, sdc, power, routing,
         macros, lvs, ir, rtl, gatesim, mutants, drc, goals
   N/A   frozen, rebuilt, lock, levels, faults, record
   SIGNOFF PASS ebro_acq: 28 passed; not applicable: lock, frozen,
         rebuilt, levels, faults, record

The DRC ran the kit's extra rules (862 KLayout rules, 3,891 s) and found no
marker. The mutant check caught mutant 31 in run test=constant and left the
survivors 24, 106, 108 and 109, each of which has its proof. The clock
report on the extracted final database met every target:

.. code-block:: text

   PASS   trunk arrival u_gate_capture.u_cell           0.895      <= 1.50
   PASS   trunk spread over the gates                   0.040      <= 0.15
   PASS   insertion, 6749 sinks                         2.565      <= 2.60
   PASS   skew                                          0.338      <= 0.50
   PASS   flops behind a gate, 5815 of 6739             0.863      >= 0.85
   PASS   gating setup u_gate_classifier.u_cell         5.153         >= 0
   PASS   port registers, 106, from mean               +0.237      <= 0.30

The figures of rel-12 against close-6, the closing run of release 1.1, and
close-8 are listed below. Setup in shift mode is the least of the setup,
recovery and output checks, here the recovery of rst_core_n.

==========================================  ==================  ====================  ====================
Figure                                      close-6             close-8               rel-12
==========================================  ==================  ====================  ====================
Sign-off verdict                            PASS                PASS                  PASS
Placed cells                                72,377              73,336 (992 spares)   73,336 (992 spares)
Cell area, utilization                      1.123 mm2, 58.8%    1.140 mm2, 59.3%      1.140 mm2, 59.3%
Setup, func, slow                           +0.418 ns           +0.570 ns             +0.570 ns
Setup, shift, slow                          +24.17 ns           +23.79 ns             +23.78 ns
Hold, worst                                 +0.026 ns (fast)    +0.067 ns (fast)      +0.067 ns (fast)
Clock skew (clock report, extracted)        0.354 ns            0.351 ns              0.338 ns
Clock insertion (clock report, extracted)   2.552 ns            2.575 ns              2.565 ns
Clock slew at flops, typical                65 ps               115 ps                115 ps
Power, workload                             66.5 mW             67.2 mW               67.2 mW
Static IR drop                              0.137% (1.6 mV)     0.165% (1.98 mV)      0.166% (2.00 mV)
TopMetal1 straps                            61                  62                    62
DRC markers, router violations              0, 0                0, 0                  0, 0
Trunk nets opened by the ECO                2                   4, joined again       0
Final stage                                 .                   2,947 s               1,771 s
make signoff                                9,375 s             5,721 + 9,694 s (1)   14,619 s (2)
==========================================  ==================  ====================  ====================

(1) close-7's stages up to routing, then close-8's ``make signoff`` from
the final stage on, on a machine shared with other runs.

(2) From an empty folder, on a machine shared with other runs, with the
sequencer proof's 1,800 s time-out; make exited with an error (below).

The clock slew at the flops (114.67 ps, limit 150 ps) is that of
u_capture_write.tag_seen, a clk_smp flop at x 993 um on the leaf net
clknet_4_15__leaf_clk_smp_root_regs, whose sg13g2_buf_16 sits at x 160 um
beside the other five loads of the net, which lie at x 520 to 580 um: the
net carries 0.149 pF of wire (read on close-8's database with the typical
corner's SPEF of its sign-off run). In close-6 the same small clk_smp tree
was built on a placement without the spare clusters; the clusters were not
shown to be the cause. The worst static drop (2.00 mV on VDD) lies at the
trunk's split point in the top row, at clock_scan_core_4 and
clock_trunk_capture_0 (x 710 um, y 1,444 um), where the five trunk
repeaters of the first branch level and the scan clock's buffer abut and
switch in every cycle; the nearest VDD strap lies 19.5 um east of it. Where
close-6's worst point lay was not compared.

In the same ``make signoff`` the views were built on sign-off's SPEF and
read back, every strap was reached from the test top's TopMetal2 (1,395
TopVia2 cuts on the 31 VDD straps and 1,302 on the 31 VSS straps) and no
pin was covered; the hand-off reports, the layout picture and the
project's checks ran on the final database. Every own check passed except
one: the flow checks of both modes, the floorplan check with its spare
cells, the clock report, the shift simulation through the eight chains,
the four-state simulation, the lockstep simulation, the trunk widths (15 of
15), the open-net walk, and four of the five mutant proofs passed, and each
bad input was detected. The fifth proof, ``sequencer`` (mutant 106),
ended at its time-out:

.. code-block:: text

   [sequencer] summary: Elapsed clock time [H:MM:SS (secs)]: 0:30:01 (1801)
   [sequencer] DONE (TIMEOUT, rc=8)
   FAIL   mutant_proof  sequencer record_enable_drain: status TIMEOUT

The model that ABC's pdr read was the same file as close-8's, byte for
byte, where the proof passed in 148 s. Two later runs of pdr on that file
proved it in 141 s and 206 s, each with other clause counts from the first
frame on: pdr gives each of the model's outputs a wall-clock budget in
turn, so its course and run time change from run to run. Because of this
proof, ``make signoff`` exited with an error after 14,619 s. Commit
6638848 runs three pdr engines on each proof, the first to decide ending
it; it changes only the proof files, which no stage of the flow reads.
``make mutant-proofs mutant-proofs-bad`` at that commit passed all five
proofs and rejected all five changed mutants in 173 s, and the
sequencer proof with three engines passed in 143 s. A ``make signoff`` at
that commit in one piece was not run.

8 Release 1.2
=============

``signoff run signoff/ebro_acq.toml --release -j 8 --out build/signoff_release``
ran once on rel-12's database, from the project's own folder with its build
folder linked to the clone's, where the locked limits lie beside it and
runs/signoff.csv holds rel-12's record. It took 1,846 s, and its verdict was
SIGNOFF PASS: 30 checks passed, the lock (2 of 2 items) and the record (18
of 18) among them, and frozen, rebuilt, levels and faults do not apply
(runs/release_1.2.txt). Its DRC left out the kit's extra rules, as the
command does for a release of over 10,000 cells, and density was not
checked; rel-12's own sign-off run had run the extra rules. Release 1.2 was
then named as commit 2d7f1e3 as rel-12 built it; it is now the build of run
rel-13 (section 12), whose database is the same.

9 Timing models without driving cells
=====================================

The views of close-8 wrote each corner's timing model from the functional
SDC as read, whose ``set_driving_cell -lib_cell sg13g2_buf_4`` on every
input the model writer counts into every arc from that input, the clock
ports' arcs too. A chip that drives the ports with its own cells would
count a driver twice and read hold from the model better than flat timing
does. Each model is now written in a session that reads the SDC with its
``set_driving_cell`` commands left out, and that fails if the timer still
holds a driving cell; the hand-off SDC, netlists and abstract come from
slow-corner sessions of their own and keep the driving cells. Written both
ways from close-8's database, the fast model's arcs moved by -9 to +8 ps,
the clock-to-output arc of cfg_out_valid by -8 ps (1.336 to 1.328 ns at the
smallest load). The SDC and the abstract written by the new sessions equal
close-8's, and the read-back passed on them.

10 Mutant 31
============

Mutant 31 inverts the clock pin of the classifier's regional gate cell, so
the classifier region runs on the falling edge and its phases end earlier
with the same results. The bench case ``schedule`` of run test=constant
times a zero-sample capture with NOTIFY_EN set from the queuing of its
START request to its notification: 39,091 core cycles on the RTL, from
Verilator's seeds 1 to 3 and random starts, and 39,089 on the mutant,
which fails the case. Sign-off's mutant check at commit 2d7f1e3 (run fn-1,
``--only design,bench,gatesim,coverage,mutants``) caught the mutant in that
run, 29 of 30 general and 17 of 20 control mutants in all, and gatesim
passed with the case on both netlists (24 of 24 items). The count is the
RTL's own, not a figure of the specification (Ebro-ACQ design review,
section 5).


11 Antenna values and clock pins in the abstract
================================================

The abstract writer of the installed OpenROAD gives the block's pins no
antenna values, so a chip's antenna check sees no gate behind an input
and can pass a long chip net into the block that breaks the rule in the
GDS. From commit 84cb8ca the hand-off session writes, on each signal pin,
the gate area of the cell inputs on its net (ANTENNAGATEAREA), the
diffusion of its drivers and antenna diodes (ANTENNADIFFAREA) and the
block's own wire a layer each (ANTENNAPARTIALMETALAREA), and writes the
three clock ports USE CLOCK. The read-back fails on an input without gate
area, an output without diffusion area or a clock pin given as a signal.
The session and read-back of that commit, run on rel-12's final database
and views, gave:

.. code-block:: text

   views: antenna values for 150 signal pins
   views: clock pins clk_core clk_scan clk_smp
   PASS   abstract clock pins (clk_core, clk_smp, clk_scan) present
   PASS   abstract antenna values on every signal pin (0 of 150 missing)
   read_views abstract: every view read back

All 75 inputs got a gate area (69 of them 0.1092 um2, the largest
2.9016 um2) and all 75 outputs a diffusion area (1.4136 um2 each); no input
has an antenna diode inside the block. rel-12's own abstract fails the new
checks on every pin, and the new bad input (``views-bad``: the values of
the first input and the first output pin removed) fails on those two:

.. code-block:: text

   FAIL   abstract pin clk_core is USE SIGNAL, expected CLOCK
   FAIL   abstract antenna values on every signal pin (150 of 150 missing) ...
   FAIL   abstract antenna values on every signal pin (2 of 150 missing)
          {cfg_in_data[0] (input, no gate area)} {cfg_in_ready (output, no diff area)}

In run rel-13 (section 12) the hand-off session wrote the same abstract,
byte for byte, from the same final database; its read-back passed and the
bad input was detected there too (bad_no_antenna).

12 Run rel-13 and release 1.2
=============================

Run rel-13 was ``make signoff THREADS=8`` at commit 84cb8ca in a fresh
clone with an empty build folder, in one piece. Against rel-12's commit,
84cb8ca runs three pdr engines on each mutant proof (6638848) and writes
the abstract's antenna values and clock pins (section 11); no stage of the
flow up to the final database reads either change. The stages took:

.. code-block:: text

   1_synth 123 s, 2_floorplan 9 s, 3_grid 5 s, 4_global 289 s, 5_place 83 s,
   6_cts 365 s, 7_shift 770 s, 7_groute 483 s, 8_route 2,658 s, 9_final 2,122 s,
   9_gds 16 s

Every stage's database, 9_final.odb included, is the same file as rel-12's
(equal MD5 sums); the GDS differs only in its stream header. Sign-off in
the clone, with --record, gave SIGNOFF PASS with the same 28 checks as in
rel-12 (lock, frozen, rebuilt, levels, faults and record not applicable),
and wrote a runs/signoff.csv equal to rel-12's, byte for byte. Its DRC ran
the kit's extra rules and found no marker (4,631 s, beside the strict
antenna run of section 13). The views were built on sign-off's SPEF and
read back, the straps were reached from the test top (1,395 and 1,302
TopVia2 cuts), every signal pin had its antenna values, and the
project's checks and the five mutant proofs passed; each of the 22 bad
inputs was detected. ``make signoff`` exited 0 after 13,847 s (3 h 51 min).

The clock report on the extracted final database:

.. code-block:: text

   PASS   trunk arrival u_gate_capture.u_cell           0.895      <= 1.50
   PASS   trunk spread over the gates                   0.040      <= 0.15
   PASS   insertion, 6749 sinks                         2.565      <= 2.60
   PASS   skew                                          0.338      <= 0.50
   PASS   flops behind a gate, 5815 of 6739             0.863      >= 0.85
   PASS   gating setup u_gate_classifier.u_cell         5.153         >= 0
   PASS   port registers, 106, from mean               +0.237      <= 0.30

Its figures equal rel-12's. The figures of rel-13 against close-6, the
closing run of release 1.1, and rel-12 are listed below, from each run's
sign-off report, clock report and logs.

==========================================  ==================  ====================  ====================
Figure                                      close-6             rel-12                rel-13
==========================================  ==================  ====================  ====================
Sign-off verdict                            PASS                PASS                  PASS
Placed cells                                72,377              73,336 (992 spares)   73,336 (992 spares)
Cell area, utilization                      1.123 mm2, 58.8%    1.140 mm2, 59.3%      1.140 mm2, 59.3%
Setup, func, slow                           +0.418 ns           +0.570 ns             +0.570 ns
Setup, shift, slow                          +24.17 ns           +23.78 ns             +23.78 ns
Hold, worst                                 +0.026 ns (fast)    +0.067 ns (fast)      +0.067 ns (fast)
Clock skew (clock report, extracted)        0.354 ns            0.338 ns              0.338 ns
Clock insertion (clock report, extracted)   2.552 ns            2.565 ns              2.565 ns
Power, workload                             66.5 mW             67.2 mW               67.2 mW
Static IR drop                              0.137% (1.6 mV)     0.166% (2.00 mV)      0.166% (2.00 mV)
DRC markers, router violations              0, 0                0, 0                  0, 0
Final stage                                 .                   1,771 s               2,122 s
Sign-off DRC (extra rules)                  .                   3,891 s               4,631 s
make signoff, empty folder, one piece       9,375 s, exit 0     14,619 s, exit 2      13,847 s, exit 0
==========================================  ==================  ====================  ====================

rel-12 and rel-13 ran on a machine shared with other runs: rel-12 beside a
stray timing session, rel-13 beside the stricter antenna deck of section 13
and a CI run.

``signoff run signoff/ebro_acq.toml --release -j 8 --out
build/signoff_release`` then ran once on rel-13's database, from the
project's own folder with its build folder linked to the clone's and
runs/signoff.csv from rel-13. It took 2,102 s, and its verdict was SIGNOFF PASS: 30
checks passed, the lock (2 of 2 items) and the record (18 of 18) among
them, and frozen, rebuilt, levels and faults do not apply
(runs/release_1.2.txt). Its DRC left out the kit's extra rules, as the
command does for a release of over 10,000 cells, and density was not
checked; rel-13's own sign-off run had run the extra rules.

Release 1.2 is commit 84cb8ca as rel-13 built it.

13 Stricter antenna reading
===========================

'signoff help closing' notes that the kit's antenna deck counts the
diffusion of a driver that only a higher metal joins as protection, which
does not protect the gate while the lower metals are etched, and gives a
stricter copy of the deck. ``make antenna-strict`` writes that copy at run
time from the kit's deck, runs it on the final GDS and lists every gate
over a limit (flow/lib/antenna_strict.py: exit 1 on a marker, 2 on a
report that is missing or unparsed or holds no antenna category). The same
deck, run by hand on rel-12's GDS (1,635 s) and on rel-13's (1,908 s),
marked the same six gate shapes:

.. code-block:: text

   Stricter antenna deck: 6 gates over a limit (31 antenna categories in the deck)
   gate (327.26 1021.42 327.39 1021.98) cumulative ratio 252.3 in Ant.b_Metal3, ... Ant.b_TopMetal2
   gate (327.26 1023.02 327.39 1024.01) cumulative ratio 252.3 in Ant.b_Metal3, ... Ant.b_TopMetal2
   gate (367.04 381.60 367.17 382.16) cumulative ratio 215.7 in Ant.b_Metal3, ... Ant.b_TopMetal2
   gate (367.04 383.20 367.17 384.19) cumulative ratio 215.7 in Ant.b_Metal3, ... Ant.b_TopMetal2
   gate (367.04 198.03 367.17 199.02) cumulative ratio 215.7 in Ant.b_Metal3, ... Ant.b_TopMetal2
   gate (367.04 200.06 367.17 200.62) cumulative ratio 215.7 in Ant.b_Metal3, ... Ant.b_TopMetal2

The gates lie inside SRAM macros, under their pins. The first pair is
B_ADDR[2] of u_capture_bank_1's SRAM (net net30772, pin at x 327.3 um on
the macro's top edge), at a cumulative ratio of 252.3 from Metal1 to
TopMetal2; the other four are A_CLK of u_capture_bank_2's and
u_capture_bank_3's SRAMs, both on the clk_smp leaf net
clknet_1_0_0_clk_smp_root, at 215.7, against the limit of 200. The pins
were found from the gate shapes on rel-12's final database, which equals
rel-13's. Sign-off's antenna check passes both nets (the kit's unmodified
antenna deck was not run on its own),
and the final stage's own antenna check (OpenROAD's check_antennas, which
reads the SRAM pins' gate area from the kit's abstract) ended with no net
in violation. Why OpenROAD passes them was not traced. The fix, a diode (sg13g2_antennanp) beside each
of the three pins by ECO on the routed database, has not been made, and
``make antenna-strict`` stays a listed miss, outside ``make signoff``.

The first ``make antenna-strict`` on rel-13's build folder (commit
06c52db) ran the deck for 1,901 s and then failed with exit status 2:
KLayout took the relative report path from the GDS's folder, could not
write the report there and still exited 0, and antenna_strict.py stopped on
the missing report:

.. code-block:: text

   ERROR: RuntimeError: Unable to open file: .../build/ebro_acq//build/ebro_acq/reports/antenna_strict.lyrdb
   antenna_strict: build/ebro_acq/reports/antenna_strict.lyrdb: [Errno 2] No such file or directory

The target now passes both paths as absolute ones. Run again on rel-13's build folder, ``make antenna-strict`` took 1,868 s,
listed the same six gates at 252.3 and 215.7 and failed, as a listed miss
does (make exit status 2, the summary's 1).
