.. ============================================================================
.. release_1.4.rst    Runs toward release 1.4 and their findings
.. ============================================================================

=====================
Release 1.4 runs
=====================

Release 1.4 delivers the block filled below TopMetal2, with the RTL frozen
at commit 26414d8, the locked limits and the outline unchanged. The fill
was designed on copies of rel-15's final database (release 1.3, commit
bf8e156), whose stages up to ``9_final.odb`` the fill leaves as they are.
Run rel-16 is ``make signoff`` at commit b9ccf8a in a fresh clone with an
empty build folder and an empty HOME, on 8 threads (section 6).

1 What sign-off's extraction sees of fill
=========================================

OpenROAD's density fill put 358,374 fill shapes on Metal2 and Metal3 into a
copy of rel-15's ``9_final.odb`` (``9_fillexp.odb``, a rules file with
Metal2 and Metal3 only). Sign-off then ran its parasitics and timing on it,
``signoff run signoff/ebro_acq.toml --only parasitics,timing -D
stage=9_fillexp`` with an output folder of its own. Its final database held
all 358,374 shapes. Its extraction log reads as rel-15's, line for line:

::

    [INFO RCX-0442] 100% of 491580 wires extracted
    [INFO RCX-0045] Extract 72579 nets, 436765 rsegs, 436765 caps, 624104 ccs

and its slow corner SPEF equals rel-15's but for the ``*DATE`` line. The
extraction therefore leaves out fill that the database holds, and the
command cannot sign the timing with fill. signoff/pending carries this as
the row ``fill_timing``, whose reason starts with 'tool:'.

The same shapes copied into a ground wire of a scratch database are
extracted (``605310 ccs``), which adds 13.4 pF to the 598.7 pF of nominal
wire capacitance. ``flow/lib/fill_extract.tcl`` does this on the filled
database, and ``make fill-estimate`` times the result in both modes at both
corners, runs the clock report at both corners, compares the capacitance
with sign-off's and gives the switching power that the fill adds at the
workload. Grounded fill couples more than floating fill, so the estimate is
on the safe side. Each of its timing reports fails on a failing endpoint,
gate or limit, and ``make fill-estimate-bad`` shows the extraction failing
on the unfilled database and the slow corner report failing with three
times the estimate's capacitance.

Each ``make signoff`` also compares sign-off's typical SPEF of the filled
database with the final stage's SPEF of the unfilled one, which the same
extractor writes. They are equal but for the date line when the fill is
left out (``reports/fill_estimate/extraction_seen.txt``).

2 Fill design
=============

The fill runs below are ``flow/lib/fill.tcl`` on rel-15's final database,
the stream with ``flow/lib/fill_front.py``, the density of every layer and
800 um window measured on that stream (``flow/lib/density_windows.py``,
which reads the kit's window positions) and the grounded-fill estimate
with the hand-off reports and the clock report. The kit's density deck was
run by hand on the v1 stream (538 s) and agreed with the measured figures
(Metal2 35.62%, Metal4's worst window 24.645%). Timing figures are the
hand-off reports' (the flow's Liberty, 0.32 ns stricter at the slow corner
than sign-off's), against rel-15's reading without fill: setup +0.200 ns,
insertion 2.556 ns, hold +0.039 ns.

====  =============================================  ======  =======  ======  =====  =====  ======
Run   Keep-outs (own, next, second, further, um)     M2 %    M2 win   M4 win  Setup  Hold   Insert
====  =============================================  ======  =======  ======  =====  =====  ======
v1    clock 1.5, 0.3 (b)                             35.62   26.13    24.64   0.086  0.056  2.593
v3    clock 2.0, 1.0, 0; setup 1.0, 0.3              35.35   25.50    30.27   0.162  0.059  2.585
v4    trunk 2.0, 1.5, 1.0, 1.0; tree as v3           35.24   25.48    30.25   0.162  0.059  2.584
v5    trunk 4.0, 3.0, 2.0, 2.0; tree 2.0, 1.0, 0.5, 0  34.67   25.13    30.19   0.163  0.058  2.569
v6    trunk 4.0, 3.0, 1.0, 1.0; tree 1.5, 1.0, 0       35.78   26.35    30.77   0.161  0.061  2.577
====  =============================================  ======  =======  ======  =====  =====  ======

(b) v1 had Metal4 and Metal5 fill 1.0 um from metal and no setup nets,
which a unit error in the path query left out.

v1 kept fill off the clock only on its own layer. Its Metal4 window from
1,200 to 2,000 um by 400 to 1,200 um, beside the SRAMs, fell to 24.6%, so
Metal4 fill went to the kit's least spacing and 0.6 um from metal from v3
on. In v3 the trunk nets still gained 22% of capacitance, from fill two and
three layers under their Metal4 and Metal5 wires, and the insertion delay
rose by 29 ps. v4 gave the trunk nets (the 15 nets with the trunk's
non-default rule) keep-outs on every layer, and v5 widened them to 4 um and
the tree's too, which brought the insertion to 2.569 ns but Metal2 under
its 35% minimum. v6 keeps v5's trunk on its own and next layers, narrows
the tree on its own layer to 1.5 um, and meets every density rule with the
insertion at 2.577 ns. v6 is the release's fill; the estimate of v6 adds
9.9% to the wire capacitance, 3.4% on the clock network, 1.8% on the trunk
and 3.4% on the worst setup path's nets.

The routing and antenna checks and LVS of sign-off passed on v4's filled
database and stream (``--only routing,antenna,drc,lvs``, routing 627 s,
LVS 1,210 s). Its DRC is in section 4.

3 Unproven equivalence points
=============================

Sign-off's rtl check of rel-15 reads:

::

    6398 of 6856 registers' next states proved equal to the RTL
    0 differences from the RTL in 64 random runs of 20000 cycles
    not a full proof: 458 of 22679 compare points rest on 20000 random cycles
    (carrier_accumulator[14], carrier_accumulator[15], carrier_accumulator[16] and 455 more)

All 458 are register next states. 390 are bits 4 and up of the multiplier
products: ``product_ii``, ``product_qq``, ``product_iq`` and ``product_qi``
of both equalizer lanes (192), ``general_p0`` and ``general_p1`` of the
equalizer error (62), the carrier start phase's and the template match's
``product`` (28 and 16) and the interpolator's ``stage_2_product`` and
``stage_4_product`` (92). The other 68 are carrier loop accumulator bits
14 to 17 and 23, the sine table outputs of the carrier loop and the
interpolator, and the interpolator's ``stage_1_multiplicand``.

The check pairs registers by name and proves each next state in one step,
with a solver at 100 conflicts and then at 3,000 conflicts under a time-out
of two minutes. No register was retimed, merged or re-encoded. Synthesis
maps all 20 multipliers to Booth multipliers (``-booth`` in
``flow/ebro_acq/setup.tcl``), and the check's solver cannot match their
upper product bits to the RTL's array products. Its last pass, run again on
its own without the time-out, took 345 s, proved all 68 other points in
under 3 s a group, and left 352 open. Each multiplier synthesized alone
with its widths shows the same: with Booth, bits 4 and up stay open; without
it, every bit is proved in under 1 s.

``patience = 3`` in both sign-off configurations triples the time-outs, so
that the last pass can end. In run fill-1, on the filled database of
section 4, it ended, proved the 68 and 38 of the product bits, and the
check read:

::

    not a full proof: 352 of 22679 compare points rest on 20000 random cycles
    (u_classifier.u_template_match.product[10], u_classifier.u_template_match.product[11],
    u_classifier.u_template_match.product[12] and 349 more)

The same check in rel-16's ``make signoff`` and in the release check
(``signoff run --release`` on fill-1's database, section 6) read 458 of 22,679 again, with the same time-outs and the same
netlist. The last pass runs under a wall-clock time-out of six minutes and
needs about 345 s alone, so on a machine busy with the run's other checks
it did not end, and its 106 points fell back to random cycles. The count
therefore varies with the load, and release 1.4's figure is that of its
own runs, 458.

The 352 product bits stay unproven in every run. A
synthesis without Booth multipliers proved all 6,856 next states
(``--only rtl`` on a scratch copy, 263 s), but it has 67,601 logic cells
against 59,778 (+13%) and 7.4% more cell area, and it would need a new
placement, tree, routing and timing closure of the frozen release, so it was
not taken.

4 Run fill-1
============

Run fill-1 is ``make fill gds`` of commit b9ccf8a in a copy of rel-15's
build folder, where make kept every stage up to ``9_final.odb`` by its key
and ran only the fill stage (``10_fill.odb``, 6 min) and the stream with
its front-end fill, then sign-off from the project's folder on the filled
database and stream, ``signoff run signoff/ebro_acq.toml -j 5`` with an
output folder of its own. It ran beside the first stages of rel-16.

::

    Kept clear: 1342 clock trunk and tree nets, 780 nets of setup paths under 0.5 ns (93999 keep-out shapes)
    PASS  drc          3 of 3 items passed (ran 862 KLayout rules)
    PASS  lvs          14 of 14 items passed, 1508 s
    PASS  routing      6 of 6 items passed, 1204 s
    PASS  rtl          7 of 7 items passed, 2027 s
    SIGNOFF PASS ebro_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC ran the main and the extra rules on the filled stream in 4,440 s,
against rel-15's 3,598 s without fill, and found nothing. Its slack,
power, IR drop and clock slew equal rel-15's to the last digit (+0.521 ns
setup, +0.058 ns hold, 67.155 mW, 0.167%, 114.6 ps), as they must with an
extraction that leaves the fill out. The density variant,
``signoff run signoff/ebro_acq.density.toml --only drc -j 3``, failed only
TopMetal2's global rule, as expected (1,533 s):

::

    FAIL  drc          3 of 4 items passed, 1533 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1165.44, 733.32) in ebro_acq

The deck's own log gives the global figures below, and
``density_windows.py`` the least and most of each layer's 15 windows.

==========  ========  =======  ======  ======  =================
Layer       Unfilled  Filled   Least   Most    Limits, %
==========  ========  =======  ======  ======  =================
Activ       33.85     36.37    33.53   37.62   35 to 55, window 25 to 65
GatPoly     21.69     22.07    19.78   27.79   at least 15
Metal1      27.03     40.46    39.22   41.51   35 to 60, window 25 to 75
Metal2      15.70     35.78    26.35   43.66   35 to 60, window 25 to 75
Metal3      19.73     37.77    28.55   45.30   35 to 60, window 25 to 75
Metal4      15.50     41.81    30.77   49.71   35 to 60, window 25 to 75
Metal5      10.62     41.86    32.78   50.28   35 to 60, window 25 to 75
TopMetal1   5.76      34.09    .       .       25 to 70
TopMetal2   0.00      0.00     .       .       25 to 70 (the chip's)
==========  ========  =======  ======  ======  =================

``make fill-estimate fill-estimate-bad`` on fill-1 (with rel-15's sign-off
folder, whose SPEF equals that of the filled database) passed in both modes
at both corners, and its bad inputs were detected:

::

    FAIL fill extraction: build/ebro_acq/9_final.odb holds no fill
    bad_fill_unfilled: detected
    FAIL fill estimate: 6330 failing endpoints, gates and limits in func mode at slow_1p08V_125C
    bad_fill_tripled: detected

The tripled bad input wrote its summary over the estimate's own slow
corner summary, because both took the same report folder; commit 5dc2d8c
gives each estimate folder its report folder. ``make views reports
views-bad`` on the filled database passed every read-back check, and each
damaged view was detected.

5 Before and after
==================

The table below compares rel-15 (release 1.3, no fill) with the filled
block of fill-1. Timing and clock figures with fill are the grounded-fill
estimate's, in the hand-off reading (the flow's Liberty) for setup and
hold.

=======================================  ==============  ==============================
Figure                                   rel-15          fill-1
=======================================  ==============  ==============================
Fill shapes, Metal1 to TopMetal1         none            128,560, 167,060, 140,931,
                                                         217,700, 232,434, 19,368
Activ and GatPoly fill shapes            none            9,334 and 4,080
Worst 800 um window, metal               3.05% (Metal4)  26.35% (Metal2)
Extracted wire capacitance, slow         670.5 pF        736.6 pF (+9.9%, estimate)
Clock network, trunk capacitance, slow   34.99, 0.921    36.19, 0.937 pF (estimate)
Setup, func, slow (hand-off reading)     +0.200 ns       +0.161 ns (estimate)
Setup, shift, slow (hand-off reading)    +31.6 ns        +31.58 ns (estimate)
Hold, func and shift, fast               +0.039 ns       +0.061 ns (estimate)
Sign-off setup, hold                     +0.521, +0.058  +0.521, +0.058 (fill not seen)
clk_core insertion, skew                 2.556, 0.335    2.577, 0.336 ns (estimate)
Trunk latest arrival, spread             0.890, 0.041    0.893, 0.035 ns (estimate)
Gating setup, least                      +5.154 ns       +5.005 ns (estimate)
Power at the workload, clock share       67.155, 31.21   67.60, 31.35 mW (estimate)
IR drop, VDD                             0.167%          0.167%
DRC markers, time                        0, 3,598 s      0, 4,440 s (with extra rules)
=======================================  ==============  ==============================

The power with fill is sign-off's 67.155 mW plus the switching power that
the grounded fill adds at the workload (0.442 mW, 0.139 mW of it on clock
nets); internal power, which the fill changes only through slews, is left
out.

6 Run rel-16
============

Run rel-16 is ``make signoff`` at commit b9ccf8a in a fresh clone with an
empty build folder and an empty HOME, on 8 threads, in one piece. It ran
beside fill-1 and its sign-off runs, so its stages took longer than
rel-15's (detailed routing 3,822 s against 3,508 s). make exited 0 after
15,993 s.

::

    10_fill 106 s
    PASS  drc          3 of 3 items passed, 4937 s
    SIGNOFF PASS ebro_acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    Stricter antenna deck: 0 gates over a limit (31 antenna categories in the deck)
    antenna_strict_bad: detected
    FAIL  drc          3 of 4 items passed, 1792 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1165.44, 733.32) in ebro_acq

Its ``9_final.def`` equals rel-15's and its ``10_fill.odb`` equals
fill-1's, byte for byte. Its ``10_fill.gds`` has fill-1's length and differs in
4,848 bytes, and KLayout's layout comparison finds the two layouts equal, so
the figures of sections 4 and 5 are rel-16's too, and the release check on
fill-1's database stands for rel-16's. Every own check passed, and each of
the 25 bad inputs was detected, the strict antenna deck's at a cumulative
ratio of 559.9 and the fill estimate's two. The layout picture was redrawn
from rel-16's final DEF, without fill, and it and runs/signoff.csv came
out byte-equal to rel-15's. Release 1.4 is the design of commit
b9ccf8a as rel-16 built it. As in fill-1, the estimate's tripled bad
input wrote its slow corner summary over the estimate's own, whose figures
stand in the session log ``fill_reports_func_slow.log`` (+0.161 ns of
setup); commit 5dc2d8c, which only moves that bad input's report folder,
mends it for later runs.

The local continuous integration of commit 568ab51 (a fresh clone with an
empty HOME, beside rel-16's sign-off) passed in 996 s.

7 Not done
==========

- ``signoff run --release`` ran on fill-1's database, not on rel-16's own
  build folder, whose databases are equal to it.
- Floating fill, as drawn, was not extracted; the timing with fill rests on
  the grounded-fill estimate.
- The density variant leaves out the kit's extra rules, which the main
  configuration ran on the same stream.
- The equivalence check left 458 compare points on random cycles in
  rel-16 and in the ``--release`` run, and 352 multiplier product bits in
  fill-1 (section 3).
- The kit's unmodified antenna deck was not run on its own.
