.. ============================================================================
.. closure.rst    Sign-off misses of run route-3 and their fixes
.. ============================================================================

=====================================
Closure of the route-2 and route-3 misses
=====================================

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

==========================================  ==================  ====================
Figure                                      route-2 and route-3  close-2
==========================================  ==================  ====================
Setup, func, slow                           +0.154, +0.188      +0.384
Hold, worst                                 +0.056, +0.059      +0.067 (fast)
rtl                                         fail (1,799 regs)   pass, 7 of 7
routing, lvs, parasitics                    fail, pass          pass
DRC markers                                 7, not run          0
Antenna                                     1 net, pass         pass
Electrical                                  4 misses, 2 loads   1 slew
Trunk segments at default width             0, 8,055 um         0
Clock skew (clock report, extracted)        0.59, 0.46          0.665
Placed cells, cell area                     66,478              72,311, 1.122 mm2
Power, workload                             62.7 mW             66.2 mW
==========================================  ==================  ====================

Two misses remain. The closing ECO's hold repair left the write address
A_ADDR[2] of capture bank 1 on an sg13g2_buf_2 that drives 850 um, at
0.768 ns of slew against 0.595 ns, and a repair of slew and load after the
hold repair did not change it, because the ECO judges a rerouted net on
estimates. The clock report gives 0.665 ns of skew against 0.6 ns, set by
the capture read region's early flops and the late sync and classifier
regions (specification, section 10.10). The trunk arrives at 0.856 ns
against its limit of 1.5 ns, so the far gates can move toward their sinks.
Neither miss was fixed in this session.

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
