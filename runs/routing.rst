.. ============================================================================
.. routing.rst    First routed runs and their sign-off findings
.. ============================================================================

==============================
Routing and the first sign-off
==============================

Run route-1
===========

Run route-1 took the frozen RTL (commit 73faab0) through detailed routing,
the closing ECO and the GDS with the flow of commit 24aa247, and then ran
``signoff run signoff/ebro_acq.toml -j 8`` on the result. Detailed routing
ended with no router violation after three antenna rounds (16 nets, then 1,
then none), in 28 minutes on 8 threads. On extracted parasitics setup was
met (+0.212 ns) and hold missed on four SRAM data inputs of the capture
banks:

.. code-block:: text

   corner         wns_ns       tns_ns    failing
   slow           -0.150       -0.232          4
   fast           -0.096       -0.363          8
   final: setup 0.212 ns, hold -0.150 ns on extracted parasitics

The ECO inserted one hold buffer, resized a few cells and routed 80 nets
again. Its own extraction then showed setup and hold met at both corners.
Sign-off found five faults.

1. Opens on three clock trunk nets. The detailed route of the ECO also
   rerouted ``clock_trunk_spine_1_out``, ``clock_trunk_classifier_0_out``
   and ``clock_trunk_equalizer_1_out``, whose cells and pins it had not
   touched, and left each in two pieces with a zero-length Metal5 stub
   (routing, lvs and parasitics failed on the same three nets):

   .. code-block:: text

      fail opens: 3 of 66112 signal nets open: clock_trunk_equalizer_1_out
        (u_gate_equalizer.u_cell/CLK on Metal1 at 1497.622 1037.720 um does
        not reach clock_trunk_equalizer_1/X), ...
      fail rules/Min_Area/Metal5: 6 ...

   The same nets were whole in 8_route.odb. The router rips up the
   non-default-rule trunk wires near a change and does not rebuild them.
   The fix is to need no ECO: the repairs that the ECO did are now made
   with margin before detailed routing (items 2 and 4).

2. Slew at the SRAM data inputs, 1.686 ns against 0.595 ns at the slow
   corner on 102 pins. ``bank_write_data`` drives two capture banks through
   one sg13g2_buf_2, and the route round the macros gave 0.337 pF. The
   flop outputs of ``bank_read_data`` drove up to 348 fF against 300 fF.
   The global-route stage now runs ``repair_design`` with 20% slew and
   capacitance margins on the global routes.

3. Fanout of 16 on ``clkbuf_0_clock_leaf_sync_out_regs``, against the
   Liberty limit of 8 that holds on clocks too. The tree builder leaves
   the top buffer of a tree unbounded. The clock script now gives any
   clock buffer with more than eight loads a twin on the same input.

4. Hold and removal in shift mode on the sample port, up to -0.495 ns at
   the slow corner over 25 endpoints, and -0.484 ns of removal from
   rst_smp_n. In shift mode the clk_smp leaves arrive about 1.8 ns later
   than in the functional mode (section 10.9 of the specification), and
   hold had been repaired in the functional mode alone. Hold is now
   repaired in shift mode first, in a session of its own, and the
   functional hold margin is 0.10 ns in place of 0.05 ns.

5. The rtl check found 2,465 of 5,739 registers unmatched or different
   from the RTL, among them the recoded state registers
   (``u_rate_sweep.state``) and what they control, although the bench
   passed on both netlists and the netlist was proved equal to the
   synthesized one. Synthesis had recoded seven state machines. It now
   keeps the RTL encodings (``synth -nofsm``).

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, structure, crossings, placement, macros, grid, antenna, power,
ir, corners, clocks, constrained, exceptions and sdc.

Run route-2
===========

Run route-2 is the flow of commit d7177ba on the same frozen RTL, from
synthesis to GDS. Synthesis kept the state encodings, hold was repaired in
shift mode first (541 delay cells and buffers), and the functional repair
at global route added 103 buffers for slew and load, 64 for setup and 39
for hold. Setup was met from global placement on. Detailed routing left no
router violation after three antenna rounds (20 nets, then 2, then 1). On
extracted parasitics hold missed by 6 ps at one input of the results
memory, so the closing ECO ran again and added 18 hold buffers. The
sign-off summary was:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   FAIL  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst
             u_capture_bank_1.u_macro/A_DIN[23] 0.7063 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
             bank_read_data[10]$_DFF_P_/Q 329.3 fF (at most 300)
   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net25291 on Metal3 at
             fanout24933/A (ratio 526.29, at most 200.00)
   FAIL  routing      4 of 7 items passed
           fail opens: 4 of 66536 signal nets open: clock_trunk_equalizer_0_out ...
   FAIL  drc          3 of 5 items passed
           fail rule/M4.d: 1 ...   fail rule/M5.d: 6 ...
   SIGNOFF FAIL ebro_acq (not signed off): 22 passed; failed: rtl, routing,
     antenna, drc, lvs, parasitics, electrical

The shift-mode repair closed every hold and removal miss of route-1, and
the slew and load misses fell from 102 and 16 pins to 1 and 3. The trunk
opens came back with the second ECO route, on four nets this time, so the
ECO is the cause and not the first route. A trial of the ECO on a copy of
8_route.odb with the non-default rule taken off the trunk nets for the
route kept every trunk wire connected, though the router then wrote the
trunk segments as default-width (TAPER) wires. The rtl check failed as in
route-1, with 2,277 of 5,550 registers.

The figures before and after are listed below (sign-off, slow corner
unless named).

=====================================  =============  =============
Figure                                 route-1        route-2
=====================================  =============  =============
Setup slack, func                      +0.164 ns      +0.154 ns
Hold slack, func, fast corner          +0.018 ns      +0.056 ns
Hold slack, shift                      -0.495 ns      +0.056 ns
SRAM input slew, worst                 1.686 ns       0.706 ns
Pins over the slew limit               102            1
Flop outputs over 300 fF               16             3
Clock buffers over fanout 8            1              0
Trunk nets open                        3              4
Antenna nets                           0              1
DRC markers                            6              7
Placed cells                           66,077         66,478
Cell area                              1.039 mm2      1.042 mm2
Power, workload                        62.9 mW        62.7 mW
Static IR drop                         0.14%          0.13%
=====================================  =============  =============

Run route-3
===========

Run route-3 is the flow of commit d5b4b61, which raises the slew and
capacitance margins of the global-route repair to 40%, the functional hold
margin to 0.15 ns, the antenna rounds to six, and takes the trunk's rule off
for an ECO route. It ran from the floorplan on the same synthesized netlist.
Hold still missed after detailed routing, by 36 ps at the slow corner and
43 ps at the fast corner on three endpoints, so the ECO ran and added three
hold buffers, routing six nets again. The antenna rounds ended clean after
the third (16 nets, then 2, then none).

For lack of time only part of sign-off ran on it:
``signoff run signoff/ebro_acq.toml --only
routing,antenna,electrical,slack,parasitics,clocks,lvs,placement``. DRC,
the function and logic checks, power and drop were not run on route-3.

.. code-block:: text

   PASS  placement    3 of 3 items passed
   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row ebro_acq:antenna
   FAIL  parasitics   3 of 4 items passed
           fail pending/*: nothing fails under the pending row ebro_acq:parasitics
   OPEN  electrical   15 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
             bank_read_data[10]$_DFF_P_/Q 350 fF (at most 300),
             bank_read_data[73]$_DFF_P_/Q 310.7 fF (at most 300)
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row ebro_acq:routing
   FAIL  lvs          14 of 15 items passed
           fail pending/*: nothing fails under the pending row ebro_acq:lvs

Routing, lvs, parasitics and antenna now find nothing but their stale
pending rows, so the trunk stayed whole through the ECO, and the SRAM input
slew is met. The ECO's route left the trunk's segments at the default
width (written as TAPER), so the trunk keeps its wide rule only where no
ECO has touched the database. Two flop outputs of the capture read data
still drive more than 300 fF, one of them more than in route-2, so the
margin of the global-route repair does not reach these nets. Their cause
has not been traced.

=====================================  =============  =============
Figure                                 route-2        route-3
=====================================  =============  =============
Setup slack, worst                     +0.154 ns      +0.188 ns
Hold slack, worst                      +0.056 ns      +0.059 ns
Pins over the slew limit               1              0
Flop outputs over 300 fF               3              2
Trunk nets open                        4              0
Antenna nets                           1              0
Router violations                      7              0
clk_core skew, sign-off figure         0.571 ns       0.443 ns
Placed cells                           66,478         66,752
Cell area                              1.042 mm2      1.047 mm2
=====================================  =============  =============
