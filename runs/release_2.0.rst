.. ============================================================================
.. release_2.0.rst    Runs toward release 2.0 and their findings
.. ============================================================================

=====================
Release 2.0 runs
=====================

Release 2.0 puts the rarely loaded register groups behind leaf clock gates
to bring the workload power from 67.155 mW (release 1.4, run rel-16) to at
most 54.0 mW, with function, throughput, outline and clock targets
unchanged (specification, section 10.11). This record holds the runs made
so far. The release itself has not been built.

1 Activity table and estimate
=============================

``flow/lib/group_activity.py`` finds every register group of the RTL (one
clock and one load condition, from Yosys opt_dff) and counts its loads in a
Verilator run of the testbench's workload. On release 1.4's RTL it found::

    PASS group_activity: 6963 flops in 220 groups, 121 of at least 16 flops holding 6601, 2 shared gates, 332099 clk_core cycles

The regions' open shares equal those of sign-off's activity file
(equalizer 86.9%, timing 93.0%, classifier 8.5%, sync 19.1%). The power
breakdown's per-group table of every region is runs/power_groups_rel-16.rst.
100 groups of at least 16 flops load in under a quarter of their region's
open cycles, 24 of them the tap registers (1.21% or 3.09% of equalizer
cycles) and one the delay line (3.18%).

The estimate (runs/gating_estimate_rel-16.rst) reads rel-16's routed
database with sign-off's typical Liberty, parasitics and workload activity,
and first reproduces sign-off's total::

    PASS gating_estimate: 6840 clock sinks, 1559 clock cells, total 67.155 mW
    PASS gating_estimate: 100 gates save 33.13 mW, 34.03 mW after gating, 19.97 mW under 54.0 mW

The gates that the specification names save 15.80 mW (51.36 mW, 2.64 mW
under the target). The groups gated in the RTL so far save about 27.4 mW
by the sum of the estimate's rows, which leaves about 39.8 mW.

2 RTL and unit proofs
=====================

80 leaf gates were added first, and 89 after the gates of more than 64
flops were split (section 3.2; section 10.11 of the specification lists
them). Synthesis of the RTL maps 94 sg13g2_slgcp_1 cells, the five regional
gates and the 89 leaf gates, and 56,593 logic cells without buffers. Arrays whose elements load on
different gated clocks were first written as one array, which Yosys takes
for a memory with write ports on several clocks and then cannot map::

    Not mapping memory \tap_q in module \equalizer_lane (write clock 2 is incompatible with other clocks).
    ERROR: Found 5 problems in 'check -assert'.

Each tap register and each request queue entry is now a register of its
own inside its generate block, so its flops are named
``g_tap[s].value_i`` and ``g_entry[k].value``.

Each changed unit is proved equal to its release 1.4 RTL at its ports,
cycle for cycle, from reset, with scan_en at 0 (``make unit-proofs``). The
proof rewrites each gated flop into an enable flop on the gate's input
clock that loads when GATE or SCE is high, which is what the kit cell's
latch and AND pass. Every proof of a changed unit passed, and each of the
20 bad inputs was rejected with a difference at a port or an assertion
(``make unit-proofs-bad``). The proof of the whole timing recovery did not
end within 1,800 s; a bounded check found no difference in its first 16
cycles, and it stands open in signoff/pending.

The locked testbench passed in all its runs on the RTL (``signoff run
--only lock,design,bench``, 17 of 17 items), and the four-state simulation
of the RTL passed its 631 checks.

3 Tree trials
=============

3.1 On release 1.4's placement
------------------------------

The clock flow was first tried on rel-16's placed database with 26 leaf
gates added by a script (one per tap and lane, the delay line and pair
buffer, the carrier start sums). The trial reads the built tree on global
routes (``make clock-trial``). The same trial on rel-16's own tree reads
0.160 ns above its extracted insertion, at the same flop::

    rel-16 tree, trial      insertion 2.716 ns  skew 0.383 ns  (extracted 2.556 ns, 0.335 ns)
    26 leaf gates, trial    insertion 2.706 ns  skew 0.370 ns  deepest gated leaf 2.666 ns

In the first version each gate took the tree net nearest to it within a
band of arrival, and four tap gates of lane 0 took a net 1,000 um away
(deepest gated leaf 2.697 ns). The gate now takes the net whose arrival
plus 0.15 ns a millimetre of its own wire comes nearest to what it needs.
The tree step's own reading of its deepest leaf stayed at rel-16's
2.731 ns. Shorter or longer buffer spacing in the regional trees (150,
200, 450 and 600 um against 300 um) and sg13g2_buf_8 leaf roots made the
deepest leaf later (2.77 to 2.91 ns), so the trees stay as in release 1.4.

3.2 On release 2.0's RTL
------------------------

With the RTL of 53 leaf gates, the tree step's global route ended with 56
overflows in seven cells at the western mouth of the channel between the
two tap banks (x 1,900 to 1,944 um, y 1,250 to 1,346 um), on Metal3 and
Metal5::

    Metal3          399995        192861           48.22%             2 /  0 / 19
    Metal5          692653        114048           16.47%             4 /  0 / 36

The cells there carry the bank read registers, the tap registers of lane
1 and the subtrees of six tap gates, whose root buffers the tree builder
put inside the channel. Where clock nets may use only Metal4 and Metal5,
the straps leave Metal5 no room at the banks' edges. The tree step's route
serves only its padding estimate, so it now accepts overflow and writes
its congestion report, and the routing stage's route must still end
without any. With the overflow allowed, the tree step read the deepest
equalizer leaf at 3.060 ns.

Run trial-80 is ``make clock-trial`` at commit 04c80e1, with the RTL of 80
leaf gates, from an empty build folder (6_cts 399 s, trial 95 s). Its tree
step's route ended without overflow, but the trial missed insertion::

    FAIL   insertion, 6797 sinks                         2.972      <= 2.60
    PASS   skew                                          0.475      <= 0.50
    PASS   flops behind a gate, 5845 of 6787             0.861      >= 0.85
    PASS   leaf gates, synthesized 80                       80        == 80
    PASS   flops off their leaf gate, of 6874                0         == 0
    FAIL   deepest gated leaf                            2.946      <= 2.60

The deepest leaves are those of the timing datapath's stage gates (116
flops each). Their delay from gate to flop is 1.06 ns, since 116 flops need
two buffer levels below the gate's root buffer, so they need a net that
arrives by 0.79 ns, earlier than any net below the timing gate. They took
the region's leaf root, 719 to 760 um away, which already carries other
gates, and on the route their clock pins read 1.854 ns against 1.333 ns at
that net's driver. The padding then lifted every region towards the window
below 2.946 ns with 215 leaf pads, so every region ends between 2.60 and
2.97 ns. 32 of the 80 gates took a net more than 400 um away. This is
review finding Q3 and Q4 (doc/design_review.rst, section 9): a gate, its
buffer and one leaf level serve at most 64 flops, and a gate far from its
net pays a long wire at its weak input. The fix is to give each group of
more than 64 flops gates of at most 64 flops that share its enable, which
lets every gate hang on a net near it in the two lower levels of its
region, and to hang each gate no later than the padding window allows.
A second trial on the same placement hung each gate on the latest net
that does not pass what the gate's delay leaves, with the gate's wire at
0.5 ns a millimetre and nets within 400 um preferred. It read worse
(insertion 3.180 ns, skew 0.528 ns, deepest gated leaf 3.097 ns, the
classifier's score gate of 140 flops), since the large gates still had no
net early enough, and the rule was put back as in trial-80.

Run trial-89 is ``make clock-trial`` at commit 65ade88, where every gate but
the delay line's serves at most 64 flops (89 leaf gates), from an empty
build folder::

    FAIL   insertion, 6797 sinks                         3.419      <= 2.60
    FAIL   skew                                          0.879      <= 0.50
    PASS   leaf gates, synthesized 89                       89        == 89
    PASS   flops off their leaf gate, of 6874                0         == 0
    FAIL   deepest gated leaf                            2.918      <= 2.60

Every region but capture read now ends between 2.61 and 2.92 ns, against
2.88 to 2.97 ns in trial-80, and the tree step read its deepest leaf at
2.952 ns. The capture region's latest sink, u_capture_read.first_bank_delay[2],
reads 3.419 ns, 0.47 ns after any other, and sets both figures; the tree
step gave ten registers far out on upper tree nets pads of their own, five
more than in trial-80, and that register was not traced here. The deepest
gated leaf is a configuration register's gate on the ungated tree
(rate_a_start, 2.918 ns). Both trials stay above the trial's 2.6 ns, so
the hang rule (review findings Q2 and Q4) and the capture outlier are the
next work. The flow was not taken to routing.

3.3 Hang rule, padding and correlation
--------------------------------------

The trials below start from trial-89's placement (commit 65ade88's RTL) and
change only the tree step. Each is ``make clock-trial`` in a build folder of
its own. From trial-4 on, the trial reads its gate on the correlated
estimate (runs/clock_correlation_rel-16.rst) and prints the reading on the
kit's figures beside it. All figures are in ns.

=========  =============================================  =========  =====  ==========  =====
Run        Change                                         Insertion  Skew   Insertion   Skew
                                                          kit        kit    correlated
=========  =============================================  =========  =====  ==========  =====
trial-89   (commit 65ade88)                               3.419      0.879
trial-1    equalizer cut in two parts again, leaf pads    2.900      0.440
           in groups of 100 um
trial-2    equalizer in four parts                        3.165 (a)
trial-3    gates hung again on global routes              2.979      0.516
trial-4    far registers padded before the deepest leaf   2.844      0.484  2.697       0.438
           is measured, each move made at once
trial-5    regions' macros on roots of their own,         2.912      0.573  2.706       0.444
           padding on the correlated estimate
trial-6    trial-4 and correlated padding, far registers  2.895      0.475  2.771       0.450
           moved to a nearer leaf net, no gate on a
           root net
trial-7    gates on a tree of their own                   (b)
trial-8    the same, mended                               3.250 (a)
trial-9    trial-6 with gates on root nets again          2.869      0.548  2.748       0.512
trial-10   feeders for gates over 300 um from their net   2.805      0.501  2.686       0.454
trial-11   trial-10 with the macros on roots of their     2.777 (a)
           own again
trial-13   trial-10, gates hung again with no tolerance,  2.925      0.498  2.803       0.498
           region pads 0.05 ns short of the deepest
           leaf, far registers padded only beyond 450 um
trial-14   trial-10, gates hung again with no tolerance   2.830      0.447  2.675       0.447
trial-15   trial-10, region pads 0.05 ns short            2.761      0.389  2.618       0.389
trial-16   trial-10, far registers padded only beyond     2.934      0.506  2.812       0.506
           450 um
trial-17   trial-13, a region's macros in its part        2.859             2.687       0.446
           nearest the gate
trial-18   trial-10, the same                             2.829             2.686       0.446
trial-19   trial-14 and trial-15, a twin leaf buffer      2.756             2.617       0.389
           for a far register where no leaf net near it
           has room
trial-20   trial-19 with sg13g2_buf_16 feeders            2.799             2.644       0.432
=========  =============================================  =========  =====  ==========  =====

(a) Stopped after the tree step; the figure is the equalizer's, as the
trial printed it. (b) Failed: a clock was left at the
gates' root. Trial-12 was stopped at the start and gave no reading. Where a skew on the
kit's figures is left blank, the trial printed only the insertion there.

The causes behind these changes were found by tracing the latest clock pins
on the trial's parasitics.

- In trial-89 one pad stood at the centre of a capture leaf net's seven
  registers, which lay 730 um apart, and its farthest register ended 0.47 ns
  after any other. Leaf pads now serve groups within 100 um.
- The leaf gates leave the equalizer about 1,935 regional sinks, under the
  limit of 2,000 at which 1.4 cut a region in two. Its single tree ended
  2.952 ns, against 2.731 ns for 1.4's two on the same estimate. The limit
  is now 1,000. Four parts (trial-2) made it deeper still.
- Hung on placement estimates, the configuration and timing gates ended up
  to 0.43 ns after their region's last regional leaf on global routes.
  They are now hung again on global routes (trial-3), each move taking
  effect before the next gate is placed (trial-4).
- In trial-3 the equalizer's latest leaf was a register far out on an
  upper tree net, whose pad came only after the deepest leaf had been
  measured, so every other region was padded 0.09 ns too far. Far
  registers are now treated first.
- The kit's figures read wires about 6% slower than extraction while pads
  keep their delay, so padding on them pushed regions past the real
  deepest leaf. The tree step now pads on the correlated figures
  (trial-5 on).
- Macros on roots of their own (trial-5, again in trial-11) took the
  tree builder's extra level off the register trees but made the regional
  gate drive a third root, and the equalizer ended later. This was
  dropped.
- With no gate on a root net (trial-6) the delay line's gate, 624 flops,
  hung too deep and set the equalizer's end. Gates on a tree of their own
  (trial-8) ended 0.6 ns later than the regional leaves. Both were
  dropped.
- Seven gates with wires of up to 1.1 mm hung on the equalizer's east
  root net, whose buffer took 0.37 ns to its next level. A gate more than
  300 um from its tree net's driver now takes its clock through an
  sg13g2_buf_8 beside that driver (trial-10), which took the equalizer's
  regional end from 2.620 ns to 2.601 ns.
- On the trial's own global routes the capture region's far registers
  read up to 0.10 ns later than on the tree step's, and the region had
  been padded to the deepest leaf. Region pads now stop 0.05 ns short of
  it and leaf pads do the rest (trial-15).
- Gates that end after their region's last regional leaf are now moved
  with no tolerance (trial-14), and a far register with no leaf net near
  it that has room gets a twin of the nearest leaf buffer in place of a
  pad (trial-19). Registers far out without a pad (trial-16) and stronger
  feeders (trial-20) read worse and were dropped.

The clock report of every trial from trial-6 to trial-19 failed its check
of flops off their leaf gate, with two flops: a far register moved to
the nearest leaf net without regard to the gate above that net, so a
gated flop could be clocked from a regional net, or the reverse, which
changes function. This was seen only when trial-21 was read on this
commit's RTL. A register now moves only to a net below its own gate
(trial-22).

Trial-19 was the best reading on trial-89's placement: 2.617 ns
insertion and 0.389 ns skew on the correlated estimate, 0.017 ns over the
gate. Its latest pins are the carrier start's sum registers
(2.617 ns), whose gate lies 1,230 um from the equalizer's gate and takes
its clock through a feeder, the delay line's registers (2.604 ns) and the
equalizer's far tap bank data registers (2.592 ns). Every other region
ends by 2.57 ns. The hang rule estimates a gate's wire at 0.15 ns a
millimetre before the feeders exist, while in trial-10 the sum gate's
feeder and its 682 um wire took 0.21 ns where the rule counted 0.10 ns,
so the next step is to hang the gates again after the feeders are in
place.

On the RTL of this commit, whose only change since 65ade88 is the
equalizer's registered start phase request (section 2), synthesis, placement
and the tree step were run again in a build folder of their own:

=========  =============================================  =========  =====  ==========  =====
Run        Change                                         Insertion  Skew   Insertion   Skew
                                                          kit        kit    correlated
=========  =============================================  =========  =====  ==========  =====
trial-21   trial-19's tree step                           2.746             2.614       0.382
trial-22   far registers stay below their own gate        2.746      0.436  2.614       0.382
trial-23   late gates aimed 0.05 ns before their          2.796      0.484  2.651       0.417
           region's last regional leaf
=========  =============================================  =========  =====  ==========  =====

Trial-22 is the tree of this commit. Its report passes every check but the
insertion and the deepest gated leaf, both 2.614 ns, so routing has not
started; its flops off their leaf gate are now none.
In trial-23 the gates that moved earlier loaded the equalizer's upper
nets, and its far tap bank data registers ended at 2.651 ns, so that aim
was dropped. The build folders of these trials were not kept in the
repository; the figures are those of their clock reports.

3.4 Macro channels and the regional buffer
------------------------------------------

The tap bank mend (one bank macro a lane) changed the netlist, so
synthesis, placement and the tree step ran again in run fx-1, on the RTL
of c233485 and the tree step of 08763d0. Its trial read 2.675 ns of
insertion and 0.445 ns of skew on the correlated estimate. The latest
sinks were the tap banks' data registers and the seed port's output
registers, all in the 80 um channel between the two tap banks::

    2.675 u_equalizer.bank_read_data\[58\]$_DFF_P_
          clkbuf_leaf_84 (2276,1293) 2.671 <- clkbuf_5_31__f (2217,1104) 2.314 <- clkbuf_4_15_0 (2103,1111) 2.179

The buffer that fed the channel's four leaf buffers stood south of the
lower bank. The clock layers cannot cross a macro (its abstract obstructs
Metal1 to Metal4, and Metal4 is the vertical clock layer), so its wire ran
west round the bank to the channel's open end and back east, 0.36 ns from
that buffer's pin to the leaf buffers. The delay line's gate came next at
2.612 ns: it hung from a leaf root through a feeder 580 um from its flops,
with no earlier net to move to.

=========  ===================================================  =========  =====  ==========  =====
Run        Change                                               Insertion  Skew   Insertion   Skew
                                                                kit        kit    correlated
=========  ===================================================  =========  =====  ==========  =====
fx-1       trial-22's tree step on this RTL                     2.821      0.510  2.675       0.445
fx-2       a tree buffer outside a channel moved to its open    3.179      0.647  3.039       0.622
           end or a buffer added there; leaf gates may hang
           from the regional gate's output, any number
fx-3       as fx-2, one leaf gate on the regional gate's        2.871      0.429  2.737       0.413
           output
fx-4       channel sinks on a leaf root of their own at the     3.100      0.539  2.934       0.453
           open end, fed by a chain from the gate
fx-5       as fx-4, no leaf gate on the regional gate's output  3.207      0.600  3.045       0.574
fx-6       as fx-4, the chain's first buffer beside the gate    2.816      0.392  2.713       0.375
fx-7       as fx-6, one sg13g2_buf_16 beside each regional      2.619      0.411  2.520       0.392
           gate takes all its loads
fx-8       as fx-7, no leaf gate on that buffer's net           2.758      0.413  2.646       0.387
=========  ===================================================  =========  =====  ==========  =====

In fx-2 seven timing gates hung on the regional gate's output, and the
weak gate cell made the whole timing region 0.6 ns later. In fx-3 the
buffer added at the tap channel's open end still ended the channel at
2.705 ns, five tree levels down. In fx-4 and fx-5 the chain's first buffer
stood 250 um from the gate, and the gate cell's longer wire made every
equalizer leaf 0.3 ns later. In fx-6 the channel ended at 2.55 ns, but the
regional gate now drove its two leaf roots, the channel chain and a
feeder, and its output came 0.14 ns later than in fx-1, the leaf roots'
0.20 ns later. fx-7 puts one strong buffer after each regional gate, and
its tree step read the deepest leaf at 2.545 ns; its trial reads 2.520 ns
and 0.392 ns, and every other figure of its clock report is within its
limit. fx-8 shows that the delay line's gate on the regional buffer's net
is worth 0.13 ns. fx-7's tree step is the flow's (fc611cd), and the routed
run continues from fx-7's build folder. fx-2 to fx-8 ran the tree step on
fx-1's placement, at seven threads for fx-4, fx-5, fx-6 and fx-8, six for
fx-3 and eight for the others.

3.5 Routed runs
---------------

Run fx-9 ran ``make signoff`` in a clone of fc611cd on fx-7's build folder,
so that make kept synthesis, placement and the tree step and built the
rest. Global routing ended without overflow at -0.129 ns of setup slack
(10 endpoints), detailed routing took 978 s with no violation left, and the
final stage's closing ECO met setup and hold. Sign-off on the filled
database gave SIGNOFF PASS with 28 checks, DRC clean in 2,172 s, and
43.48 mW at the workload. The clock report on the extracted final
database read 2.596 ns of insertion and 0.498 ns of skew, and the
grounded-fill estimate read 2.602 ns. The two latest leaves were the
timing datapath's second part gates, fed through sg13g2_buf_8 feeders over
about 550 um. An STA what-if on fx-9's route, with those two feeders at
sg13g2_buf_16, moved their flops 0.059 ns earlier.

Run fx-10 is fx-9 with that resize as a scripted edit of the final stage
(844df43; the scripts of the later project checks are those of af61006,
which mend two of the failures below). Make built from fx-9's routed
database on. The final stage resized clock_feeder_52 and clock_feeder_50.
The two runs compare as follows.

==========================================  ==================  ==================
Figure                                      fx-9                fx-10
==========================================  ==================  ==================
Sign-off verdict                            PASS, 28 checks     PASS, 28 checks
Insertion, skew, extracted                  2.596, 0.498 ns     2.549, 0.448 ns
Insertion, skew, grounded-fill estimate     2.602, 0.496 ns     2.556, 0.446 ns
Setup, hold (sign-off, worst corner)        +0.345, +0.053 ns   +0.344, +0.053 ns
Workload power                              43.48 mW            43.48 mW
DRC (main and extra rules)                  clean, 2,172 s      clean, 2,312 s
Density variant                             TM2.c only          TM2.c only
Stricter antenna reading                    6 gates over        6 gates over
Fill estimate                               1 slew miss         1 slew miss
==========================================  ==================  ==================

The density variant failed only TopMetal2's global rule, which
signoff/pending lists, so ``make signoff`` went on; its bad input, the
filled stream without its Metal2 fill, failed the variant on Metal2's
global rule::

    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1165.44, 733.32) in ebro_acq
    bad_density_no_metal2_fill: detected

fx-9's ``make signoff`` exited 2 after 8,428 s on four project checks.
Two were faults of the checks' own scripts, mended in d48781a and
af61006: the bad input flop_off_leaf_gate stopped on one of the tree
builder's dummy load inverters, which have no output net, and the power
breakdown stopped on an antenna diode on the scan_en input net. Two are
misses of the layout, and fx-10 has both:

- The stricter antenna reading put six gates of three cells (_154854_,
  place23184 and _162746_) at ratios of 200.1 to 200.5 against 200, where
  the router's own check counts the driver's diffusion and passes them.
- With the fill grounded, capture bank 2's A_DIN[5] reads 0.683 ns of slew
  against the SRAM's 0.595 ns, where the final extraction reads 0.593 ns.
  Its net runs about 1.5 mm round the bank from an sg13g2_buf_8.
  ``make fill-estimate`` stops at this first miss, so on fx-10 the
  estimate's clock report was run by hand (2.556 ns and 0.446 ns), and
  its fast-corner and shift-mode timing did not run.

Run fx-11 added to the final stage an antenna diode on each input net of
those three cells and an electrical round that took a slew at an SRAM
input of 90% of its limit as a miss (91f28b2). The round resized that
net's driver to sg13g2_buf_16, and the rerouted net failed sign-off's
electrical check at the fast corner::

    fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_capture_bank_2.u_macro/A_DIN[5] 0.396 ns (at most 0.38)

On fx-11's stream the stricter antenna reading found no gate over the
limit, so the diodes alone are the next step; fx-11 was stopped once its
sign-off had failed. Both edits were taken out again (66c6d6c).

3.6 Repeater on the long SRAM input net
---------------------------------------

The slew at A_DIN[5] is set by its wire, not by its driver: on fx-10's
final extraction it read 0.593 ns against 0.5952 ns at the slow corner and
0.380 ns against 0.38 ns at the fast corner, the net's driver is a wire
buffer in the channel above capture bank 2, and its route runs about
1.6 mm round the bank's far side to the pin on the bank's lower edge.
A stronger driver (fx-11) only changed the route. Commit c1656a4 therefore
cuts such a net: after the final stage's first extraction, a net whose
slew at an SRAM input reaches 80% of the slow corner's limit gets an
sg13g2_buf_8 at the point of its routed wire farthest from both its driver
and the pin, which takes the loads nearer the pin, and the database is
routed, written and extracted again. fx-11's diodes on the input nets of
the three cells of the stricter antenna reading return alone, before the
first extraction. A dry run of the repeater's choice on fx-10's final
database chose the same point as fx-12, 802 um from driver and pin.

Run fx-12 ran ``make signoff`` in a clone of c1656a4 on fx-10's build
folder, so that make rebuilt from the final stage on (runs/fx-12.txt).
The final stage added eight diodes and one repeater (eco_sram_repeater_1,
chosen at 745.9, 525.0 um and legalized to 745.9, 529.2 um, taking
A_DIN[5] and the feeder of bank 3's A_DIN[5]),
and its electrical round then moved one driver behind an sg13g2_buf_8 as
on fx-10 and resized place21020, the driver of one diode's net, from
sg13g2_buf_2 to sg13g2_buf_16. An STA query run by hand on the final
database and its final extraction read A_DIN[5] at 0.18 ns slow and
0.08 ns fast. Figures against fx-10:

==========================================  ==================  ==================
Figure                                      fx-10               fx-12
==========================================  ==================  ==================
Sign-off verdict                            PASS, 28 checks     PASS, 28 checks
Insertion, skew, extracted                  2.549, 0.448 ns     2.549, 0.448 ns
Insertion, skew, grounded-fill estimate     2.556, 0.446 ns     2.556, 0.446 ns
Setup, hold (sign-off, worst corner)        +0.344, +0.053 ns   +0.344, +0.053 ns
Workload power                              43.48 mW            43.48 mW
IR drop                                     0.162%              0.162%
DRC (main and extra rules)                  clean, 2,312 s      clean, 2,184 s
Density variant                             TM2.c only          TM2.c only
Stricter antenna reading                    6 gates over        0 gates over
Fill estimate, worst SRAM input slew        0.683 ns, miss      0.468 ns
Fill estimate, both modes and corners       stopped at slow     no miss
``make signoff``                            exit 2, 7,292 s     exit 0, 8,243 s
==========================================  ==================  ==================

The fill estimate's worst slew at an SRAM input is now tap bank 1's A_DIN[3]
at 0.468 ns of 0.595 ns (slow) and capture bank 0's A_ADDR[5] at 0.200 ns of
0.38 ns (fast); with fill the estimate reads no failing endpoint, gate or
limit in either mode at either corner, and its clock report reads 2.556 ns
and 0.446 ns (slow) and 1.164 ns and 0.213 ns (fast). Every project check
and bad input passed, and ``make signoff`` exited 0.

Run fx-13 ran ``make final`` at c1656a4 in a fresh clone with an empty
build folder at the same eight threads. Its synthesis netlist, routed and
final extractions (nominal and slow) and final netlist equal fx-12's but
for the SPEF date line, so the cell names that the diode step lists, and
the repeater's place, are those that a fresh clone builds. fx-13 ran no
sign-off; it ran niced beside fx-12 and took 5,412 s.

Run fx-14 then ran ``make signoff`` in fx-13's clone, pulled to 7bcd70f
(records only; its flow files are c1656a4's), so that make kept fx-13's
stages by their keys and built from the fill on. It gave SIGNOFF PASS with
28 checks and the same sign-off figures as fx-12 (setup +0.344 ns, hold
+0.053 ns, 43.48 mW; runs/signoff.csv equal to fx-12's), DRC clean in
1,812 s, the stricter antenna reading at 0 gates over, the grounded-fill
estimate without a miss in either mode at either corner (2.556 ns and
0.446 ns), every own check and bad input passing, and make exited 0 after
4,878 s. fx-13 and fx-14 together build release 2.0's RTL from a fresh
clone with an empty build folder, though in two make invocations, not in
one ``make signoff``.

4 Not done
==========

- The equalizer's other groups under a quarter, the configuration read word
  and the packet parser's length fields are not gated yet (specification,
  section 10.11).
- Release 2.0 has not been built by one ``make signoff`` in a fresh clone
  (fx-13 and fx-14 built a fresh clone in two make invocations), its power
  goal is not yet in the sign-off configuration, and ``signoff run
  --release`` was not run.
- The lane's bad input lane_no_update_write (a tap gate without its
  update-write term) was not rejected: its proof ran out of time at
  1,800 s, the bounded search reaching only 3 cycles. It stays in
  tests/equiv/units as a listed miss, outside ``make unit-proofs-bad``;
  lane_no_tap_load is rejected.
- The carrier start sums have four gates, one a sum word, not the plan's
  one, so that no sum keeps a hold path; the specification lists them so.
