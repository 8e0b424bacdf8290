.. ============================================================================
.. release_1.3.rst    Runs toward release 1.3 and their findings
.. ============================================================================

=====================
Release 1.3 runs
=====================

Release 1.3 mends the antenna miss at the SRAM pins, studies fill on the
block and breaks down the workload's power, with the RTL frozen at commit
26414d8. Run rel-14 is ``make signoff`` at commit bef67e0 in a fresh clone
with an empty build folder and an empty HOME, on 8 threads. Sign-off gave
SIGNOFF PASS and every clock target and own check passed, but make exited
2, because the bad input of ``make antenna-strict`` could not be made on
its database (section 2). Run rel-15 is the same ``make signoff`` at
commit bf8e156, where that bad input is mended; it exited 0, and release
1.3 is the design of commit bf8e156 as rel-15 built it (section 7).

1 SRAM pin antennas
===================

``make antenna-strict`` on rel-13's GDS marked two nets over the cumulative
ratio of 200. The release 1.2 record named them B_ADDR[2] and A_CLK, read
from the wrong side of the mirrored bank 1. A KLayout netlist probe of the
marked gates and ``check_antennas -net -verbose`` on rel-13's database give
the nets below.

============  ===================================  ==========  ===============  ==================
Net           Pin                                  Deck ratio  OpenROAD ratio   SRAM inner ratio
============  ===================================  ==========  ===============  ==================
net30776      u_capture_bank_1 SRAM B_ADDR[7]      252.3       169.56 (Metal4)  82.44
net30860      u_capture_bank_2 and 3 A_ADDR[0]     215.7       172.42 (Metal3)  44.56
============  ===================================  ==========  ===============  ==================

The installed OpenROAD reads only a macro pin's ANTENNAGATEAREA, without
its layer, and ignores ANTENNAPARTIALMETALAREA and ANTENNAMAXAREACAR, the
metal inside the macro. The deck counts that metal, and the differences
(82.8 and 43.3) match the pins' inner ratios. The clk_smp leaf is not
involved (its A_CLK ratio is 60.7 before Metal5 joins the driver).

The flow now reads run-time copies of the five SRAM abstracts
(``flow/lib/sram_antenna.py``) in which every input's ANTENNAGATEAREA is
scaled by (190 - inner ratio) / 200, so that a net that OpenROAD passes at
200 stays at 190 or below with the inner metal, 10 below the deck's limit.
Sign-off's [[macro]] entries name the same copies. In rel-14 the two nets
were routed without diodes, at 44.15 (B_ADDR[7], Metal4), and repair put
10 diodes on 7 other SRAM input nets. ``make antenna-strict`` on rel-14's
final GDS marked no gate (771 s).

2 Bad input of the strict deck
==============================

The bad input of commit bef67e0 removed the diodes of the two nets of
section 1, and failed when a net had none, since the bad input could not
then be made. In rel-14 neither net had a diode, so ``make signoff`` exited
2 after every other step had passed:

.. code-block:: text

   FAIL unprotect_antenna: net net30776 of u_capture_bank_1.u_macro/B_ADDR[7] has no diode
   make: *** [Makefile:420: signoff] Error 1
   make signoff rc=2 6127 s

Commit 4dc91d6 removes every diode on a signal net into an SRAM input
instead, and still fails where there is none. On rel-14's database it
removed 10 diodes from 7 nets, and the strict deck marked the gates of
those nets up to a cumulative ratio of 398.3, so ``make
antenna-strict-bad`` detected the bad input (run by hand on a copy of
rel-14's database, not yet inside a ``make signoff``).

3 Run rel-14 against rel-13
===========================

The table below sets rel-14's figures against those of rel-13 (release
1.2). Sign-off figures are from each run's report; the clock figures are
the clock report's on the extracted final database.

================================  ==================  ==================
Figure                            rel-13 (84cb8ca)    rel-14 (bef67e0)
================================  ==================  ==================
Sign-off                          PASS, 28 checks     PASS, 28 checks
``--release``                     PASS, 30 (2,102 s)  PASS, 30 (1,053 s)
Placed cells                      73,336              73,326
Antenna diodes                    .                   131
Cell area, utilization            1.140 mm2, 59.3%    1.140 mm2, 59.3%
Setup, func, slow                 +0.570 ns           +0.521 ns
Setup, shift, slow                +23.78 ns           +24.06 ns
Hold, worst (fast)                +0.067 ns           +0.058 ns
clk_core insertion                2.565 ns            2.556 ns
clk_core skew                     0.338 ns            0.335 ns
Trunk, latest and spread          0.895, 0.040 ns     0.890, 0.041 ns
Flops behind a gate               86.3%               86.3%
Gating setup, least               +5.153 ns           +5.154 ns
Clock slew at flops, typical      114.7 ps            114.6 ps
Power, workload                   67.16 mW            67.16 mW
Static IR drop, VDD               0.166% (2.00 mV)    0.167% (2.00 mV)
DRC markers and time              0, 4,631 s (1)      0, 1,674 s
``make antenna-strict`` worst     252.3               no gate over 200
``make signoff`` exit and time    0, 13,847 s         2, 6,127 s (2)
================================  ==================  ==================

(1) rel-13 ran on an earlier machine with the kit's extra rules; rel-14's
DRC left them out, as at a release of over 10,000 cells. (2) rel-14 ran on
a faster machine, so the times do not compare.

The local CI of commit bef67e0, a fresh clone with an empty HOME on seven
cores beside rel-14, passed in 405 s (function checks 391 s, lockstep
simulation 257 s and placement 228 s side by side).

4 Fill
======

``make fill`` ran the kit's filler macros on a copy of rel-14's GDS (run-time
copies that fill the outline less 1.5 um in place of a seal ring's inside,
and draw no TopMetal2) in 752 s. ``make fill-unfilled`` and ``make
fill-signoff`` then ran sign-off's DRC with the density rules, and LVS, in
the configuration variant ``signoff/ebro_acq.fill.toml``. LVS of the filled
GDS passed (927 s). Each global density is listed below with the kit's
limits.

==========  ========  ======  ============
Layer       Unfilled  Filled  Limit, %
==========  ========  ======  ============
Activ       33.85     36.21   35 to 55
GatPoly     21.69     23.12   at least 15
Metal1      27.03     29.93   35 to 60
Metal2      15.70     22.56   35 to 60
Metal3      19.73     25.02   35 to 60
Metal4      15.50     26.44   35 to 60
Metal5      10.62     22.40   35 to 60
TopMetal1   5.76      32.06   25 to 70
TopMetal2   0.00      0.00    25 to 70
==========  ========  ======  ============

Of the 15 windows of 800 um, the filled GDS still fails 1 on Metal1, 12 on
Metal2, 12 on Metal3, 10 on Metal4 and 14 on Metal5 (unfilled: 1, 15, 12,
14 and 15). The filled DRC gave 55 markers, all density, in 1,014 s; the
unfilled one 65 in 851 s. TopMetal2's global rule fails on the block alone,
because that layer is the chip's. The kit's filler at its defaults thus
leaves Metal1 to Metal5 under their minimum either way.

Sign-off's extraction reads the database, which holds no fill, so it sees
none. ``make fill-bound`` (an estimate and an upper bound) adds to every
routed wire, on both sides and along its whole length, the increase that a
grounded neighbour at the filler's keep-out (0.42 um on Metal1 to Metal5,
3.0 um on TopMetal1) gives over the widest spacing of the extraction
rules, 0.042 to 0.053 fF/um a side, as if no drawn neighbour stood closer.
It adds 391 pF at the slow corner (the extraction holds 670 pF), 0.235 pF
at most on one net (net30115).

==================================  =======  ==========  =======
Figure (hand-off timing, ns)        Without  With bound  Change
==================================  =======  ==========  =======
Setup, func, slow                   +0.200   -1.622      -1.822
Setup, shift, slow                  +23.94   +22.85      -1.09
Hold, func and shift, fast          +0.039   +0.087      +0.048
clk_core insertion, slow            2.556    3.063       +0.506
clk_core skew, slow                 0.335    0.413       +0.078
==================================  =======  ==========  =======

The bound's timing uses the flow's Liberty, which reads 0.32 ns stricter at
the slow corner than sign-off's. It takes more than the whole setup margin
and the insertion margin, so the block's timing with fill cannot be
shown this way. A tighter figure needs an extraction of the filled GDS,
which was not run. The decision taken from these runs is in specification
section 11.6.

5 Power
=======

``make power-breakdown`` splits sign-off's power table of rel-14 at the
workload (``power/instances.tsv``) by clock region, kind and register
group; its output is runs/power_rel-14.rst. The clock network draws 31.21
of the 67.16 mW. The equalizer region draws 40.16 mW (59.8%), and within it
the 1,152 tap registers toggle Q in 0.004 of the cycles and still draw
4.38 mW through their clock pins, the candidates for finer gating. ``make
power-breakdown-bad`` gives it a truncated table, which it rejects (exit
2). No design change follows in this release.

6 Not done
==========

- The fill bound was run on rel-14 in a copy folder; the kit's extra DRC
  rules were not run on the filled GDS, and no filled GDS was extracted.
- The kit's unmodified antenna deck was not run on its own; sign-off's
  antenna check and the stricter copy of ``make antenna-strict`` were.
- rel-15's databases were not compared byte for byte with rel-14's, whose
  build folder was not kept. Their sign-off figures, clock report and
  layout picture are equal (section 7).

7 Run rel-15 and release 1.3
============================

Run rel-15 is ``make signoff`` at commit bf8e156 in a fresh clone with an
empty build folder and an empty HOME, on 8 threads, in one piece. It gave
SIGNOFF PASS with 28 checks (lock, frozen, rebuilt, levels, faults and
record do not apply in the clone's folder), and wrote runs/signoff.csv
with ``--record``; the file is equal to rel-14's, and ``make picture``
drew the same runs/layout.png. ``make antenna-strict`` marked no gate over
a limit on the final GDS (1,934 s), and ``make antenna-strict-bad``
removed the diodes of the SRAM input nets and was detected, with six gates
up to a cumulative ratio of 559.9 (2,000 s). The views were written and
read back, every own check passed, each of the 23 bad inputs was detected,
and make exited 0:

.. code-block:: text

   Stricter antenna deck: 0 gates over a limit (31 antenna categories in the deck)
   antenna_strict_bad: detected
   SIGNOFF PASS ebro_acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   make signoff rc=0 13,400 s (3 h 43 min)

rel-15 ran on a slower machine than rel-14: its detailed routing took
3,508 s and sign-off's DRC 3,598 s, against about 1,674 s for rel-14's
DRC, so the times do not compare. Its figures against rel-13 (release 1.2):

================================  ==================  ==================
Figure                            rel-13 (84cb8ca)    rel-15 (bf8e156)
================================  ==================  ==================
Sign-off                          PASS, 28 checks     PASS, 28 checks
``--release``                     PASS, 30 (2,102 s)  PASS, 30 (1,663 s)
Placed cells                      73,336              73,326
Antenna diodes                    .                   131
Cell area, utilization            1.140 mm2, 59.3%    1.140 mm2, 59.3%
Setup, func, slow                 +0.570 ns           +0.521 ns
Setup, shift, slow                +23.78 ns           +24.06 ns
Hold, worst (fast)                +0.067 ns           +0.058 ns
clk_core insertion                2.565 ns            2.556 ns
clk_core skew                     0.338 ns            0.335 ns
Trunk, latest and spread          0.895, 0.040 ns     0.890, 0.041 ns
Flops behind a gate               86.3%               86.3%
Gating setup, least               +5.153 ns           +5.154 ns
Clock slew at flops, typical      114.7 ps            114.6 ps
Power, workload                   67.16 mW            67.16 mW
Static IR drop, VDD               0.166% (2.00 mV)    0.167% (2.00 mV)
DRC markers and time              0, 4,631 s (1)      0, 3,598 s
``make antenna-strict`` worst     252.3               no gate over 200
``make signoff`` exit and time    0, 13,847 s         0, 13,400 s
================================  ==================  ==================

(1) With the kit's extra rules; rel-15's DRC left them out, as the command
does above 10,000 cells. Setup in shift mode is the worst item, the
recovery check from rst_core_n. rel-13's antenna-diode count was not
recorded. The workload power and its breakdown (section 5) are rel-14's,
which equal rel-15's totals (67.155 mW, 31.21 mW in the clock network).

``signoff run signoff/ebro_acq.toml --release -j 8`` then ran once on
rel-15's database, from the project's folder with the build folder linked
to rel-15's and runs/signoff.csv as rel-15 wrote it. Its verdict was
SIGNOFF PASS with 30 checks, the lock (2 of 2 items) and the record of
runs/signoff.csv (18 of 18) among them; frozen, rebuilt, levels and faults
do not apply (runs/release_1.3.txt, 1,663 s). Its DRC left out the kit's
extra rules and density, and the SRAMs are black boxes to DRC and LVS.
Release 1.3 is the design of commit bf8e156 as rel-15 built it, and ``make
signoff`` at that commit rebuilds it.

The local CI of commit 20c2566, which records rel-15, ran in a fresh clone
with an empty HOME on rel-15's machine with no other run beside it, and
passed in 769 s (function checks 610 s, lockstep simulation 405 s and
placement 363 s side by side), within the 20 minutes that CI aims at.
