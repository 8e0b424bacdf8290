.. ============================================================================
.. design_review.rst    Findings against the plan and their cover
.. ============================================================================

==========================
Ebro-ACQ design review
==========================

1 Plan review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case,
and the plan was fixed before the RTL was written. The last column names the
test or run that covers the finding. Runs of the top-level testbench are
named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A two-stage MAC with the error due eight cycles after the last accumulation needs 33 cycles per output at two lanes.
     - high
     - Fixed frame of 32 slots (filter 0 to 11, none 12 to 19, update 20 to 31). The MAC depth counts inside the empty slots, and the DD error is formed in the slicer cycle and rotated back in the last stage with the CMA or DD select.
     - Run test=workload prints eq_output_cycles 32 and eq_lanes 2 against the locked goal. Slot-frame assertions in the equalizer RTL are active in every run.
   * - R2
     - A configuration access to a tap bank while the equalizer gate is closed never completes, and cfg_in_ready stays low.
     - high
     - The sequencer opens the equalizer gate one cycle ahead of the access and holds it until the response has been taken.
     - Run test=memory reads and writes every memory while idle and in phases 1, 2, 3, 4, 6 and 8.
   * - R3
     - A reset of one domain alone in mid-capture lets a stale acknowledge complete the next attempt with the wrong channel's samples.
     - high
     - Four-phase request and acknowledge with an echoed tag. The capture side starts only on a request seen low since its reset, and each reset state is synchronized into the other domain.
     - Runs test=reset_core and test=reset_smp: each reset alone in mid-capture and mid-packet, then START and a configuration access in the first cycle after release.
   * - R4
     - In shift mode clk_scan reaches the core tree about 1.4 ns after the sample tree, so scan port registers leave the port window and crossing bits fail hold.
     - high
     - Delay-matched clk_scan branches to both root multiplexers, port registers within 0.25 ns of the mean, and hold padding on crossing bits in shift mode.
     - Buffered clk_scan branches, with the clk_smp branch padded to within 0.25 ns of the clk_core leaves (specification section 10.9). Sign-off timing and clocks checks in both modes, run route-2: shift-mode port registers within 0.386 ns of the mean (limit 1.2 ns), hold met in shift mode (+0.056 ns) after the shift-mode hold repair. The clock report gives the functional port-register arrivals (+0.16 ns from the mean, run route-2).
   * - R5
     - The clock budget underestimated the root and gate delays, giving 1.51 ns of trunk arrival and 2.97 ns of insertion.
     - medium
     - Budget rederived from the kit's Liberty delays. The equalizer gate lies within 1.9 mm of the northwest pin, the other gates are placed for equal trunk delay, and regions are padded to the deepest measured leaf.
     - make clock-report on global routing (run cts-1): trunk arrival 0.90 ns, spread 0.04 ns, insertion 2.48 ns, skew 0.42 ns. On the extracted database of run route-2: trunk arrival 0.80 ns, spread 0.08 ns, insertion 2.39 ns, skew 0.59 ns.
   * - R6
     - The cell area estimate left 7 um2 per non-scan cell, so the outline was 7% small.
     - medium
     - Area rederived at 0.58 to 0.63 mm2, then replaced by the first synthesis.
     - First synthesis: area and cell count in the specification (section 7) and in runs/.
   * - R7
     - One capture holds about 290 bytes at 64-QAM and 5.274 Msym/s, so a counter threshold sees the sync phase twice in only 43% of captures.
     - high
     - Confirmation on SYNC_HITS sync bytes at one phase within one pass, retakes up to ATTEMPTS, and the detection rates stated in the specification.
     - Cases c64_sync_early, c64_sync_late and c64_retake (run test=cases). The rates per annex and order come from model/detection.py.
   * - R8
     - At 16, 32, 64 and 128-QAM a byte can start at 2, 8, 4 or 8 bit offsets, and one set of counters covers one offset.
     - high
     - One bit offset per decision-directed pass, counters cleared between passes, and the offset recorded in the results.
     - Cases c64_offset, a16, a32 and a128, confirmed at offsets 3, 1, 4 and 2.
   * - R9
     - LANES = 3 needs a third tap bank, which has no site in the floorplan.
     - medium
     - LANES = 3 reopens the floorplan, and the first synthesis sets LANES.
     - First synthesis count and the LANES choice in the specification (section 7).
   * - R10
     - SRAM input hold at the slow corner is 1.0 to 1.2 ns, which one delay cell does not cover.
     - low
     - About two delay cells per SRAM input, placed in the channel rows.
     - Sign-off hold at both corners, run route-2: met, worst +0.056 ns, after hold repair with a 0.10 ns margin on global routes and the closing ECO (18 delay cells and buffers, one SRAM input short by 6 ps).

2 Second review
===============

A second review of the plan found the cases below by reading the plan and the
requirements. Each was worked through against the specification and the RTL
as they stand, and the testbench runs named in the last column pass.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Cover
   * - S1
     - Raw decisions packed into bytes fail at carrier rotations of 90, 180 and 270 degrees, and differential coding changes the bytes even at 0 degrees.
     - high
     - Fixed. The two high bits of each symbol are decoded differentially, and the low bits come from the position within the quadrant.
     - Cases c64_rot90 (run test=backpressure), c64_rot180 and c64_rot270 (run test=cases), each confirmed at the offset of the unrotated capture.
   * - S2
     - At 16-QAM and 5.274 Msym/s a capture holds about 200 bytes, fewer than one packet, so sync is never confirmed.
     - high
     - Open. Sync needs 205 bytes in one pass, which a capture gives only above about 5.4 Msym/s at 16-QAM. Accumulating hits across phase-aligned captures is not built.
     - Listed in signoff/pending. The model study confirms 0 of 100 captures, and the limit is stated in the specification.
   * - S3
     - Two matching sync bytes confirm false sync in about 12% of captures of a signal without transport sync.
     - medium
     - Open. SYNC_HITS sets the number of hits needed, but a higher value needs more bytes than a pass holds at most rates.
     - The false-confirmation rate per annex and order is measured by model/detection.py and stated in the specification. Listed in signoff/pending.
   * - S4
     - After a sample-side reset or a time-out the request's low phase can fall between clk_smp edges, and every retake is refused.
     - high
     - Fixed. The sample side reports an armed level once it has seen the request low, and the core side raises a request only while armed.
     - Run test=reset_smp: a sample reset in mid-capture followed by a retake, and re-arming after a time-out.
   * - S5
     - The carrier phase is wrong at the start of each repeated pass over the capture.
     - medium
     - Fixed. Each decision-directed pass refills the delay line before updates, keeps the frequency, and winds the phase back to the block's first symbol.
     - Case c64_cfo, with 45 degrees of seam per pass (run test=backpressure).
   * - S6
     - An asynchronous core reset during a write can corrupt another channel's taps or results.
     - medium
     - Fixed. RESULT_VALID and TAPS_VALID per channel are cleared by a core reset and set after a complete write, and contents are undefined while clear.
     - Run test=reset_core reads both masks after each core reset.

3 Review of the acquisition-rate change
=======================================

The carrier start phase and the centre-tap window of section 4.5 of the
specification were reviewed before their RTL was written, with only the
requirements and the changed sections as input. The findings are
listed below with their outcome. Runs are named by their test plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Cover
   * - C1
     - A start phase computed between the last CMA pass and the first decision-directed pass runs while only the classifier gate is open, so the equalizer's CORDIC stops mid-run and the first pass loads a stale phase.
     - high
     - Fixed. The phase is computed at the start of the first decision-directed pass, which holds for 44 cycles while the equalizer gate is open for the pass.
     - Result row 3 (carrier accumulator) against the model in every acquiring case; test=constant checks the start phase 0x31C140 of all-zero sums from the specification.
   * - C2
     - With no output symbol in the last CMA pass, a computation started by the last output never starts.
     - medium
     - Fixed. The sums are cleared at every CMA pass start and the CORDIC is started by the pass start. A pass has at least 127 symbols at the step limit, so no output symbol at all cannot occur.
     - test=constant (sums of zero).
   * - C3
     - A bit-serial multiplier needs about 96 cycles per output symbol against 32 (24 at three lanes).
     - medium
     - Fixed. One 17 x 17 multiplier serves the four products in nine cycles, and each 43-bit sum is split 22 + 21 bits with a registered carry.
     - An RTL assertion that no symbol arrives while the unit is busy, active in every run; test=workload measures 32 cycles per output.
   * - C4
     - The read time of the window half-width is not stated, so a write during a CMA pass has no defined effect.
     - medium
     - Fixed. Both window fields are read with the CMA pass count at the end of the sweep (specification section 5).
     - test=backpressure writes EQ_PASSES during a CMA pass and expects the model's results of the old value.
   * - C5
     - The reset value of the new fields is not fixed, and a whole-word write of the pass counts turns the window off.
     - medium
     - Fixed. EQ_PASSES resets to 0x0003_F13A and bits 31:20 read 0. The register table states the fields.
     - test=packets reads every register after reset and EQ_PASSES back at 20 bits.
   * - C6
     - The clip of each axis of the sums to 24 bits changes the angle, by up to 11 degrees of carrier phase.
     - low
     - Open. The clip is kept; it acts only when the rms output of a whole pass exceeds about twice the CMA radius.
     - Not covered. A copy of the RTL without the clip passed every run, since no case reaches it.
   * - C7
     - With a carrier offset the start phase is the block's mean phase, 27 degrees from the first symbol's at 2 kHz and 6.952 Msym/s.
     - medium
     - Open. The specification states the effect. Half-block sums that would give a start frequency are not built.
     - Case c64_cfo acquires (test=backpressure). The detection study has no offset rows.
   * - C8
     - The fourth power of 32 and 128-QAM is about a third of that of the square orders, so the start phase scatters more.
     - low
     - Stated in the specification, no change.
     - Detection rows A 32 and A 128-QAM.
   * - C9
     - New control flops behind the gate without a reset keep a busy or ready state through a core reset.
     - medium
     - Fixed. Every new control flop has an asynchronous reset. The sums, operands and products are written before they are read.
     - Four-state simulation (make fourstate); test=reset_core.
   * - C10
     - A window that skips update slots changes the cycles per output, and a mask on the error would sit inside the error loop.
     - low
     - Fixed. The window masks only the tap write enable, after the update multipliers.
     - test=workload (32 cycles per output with windowed passes at reset values); test=constant checks the taps inside and outside the window.
   * - C11
     - The earlier detection table was measured with the model's stale reset values (POWER_MIN, EQ_GAINS, LOCK_MSE).
     - low
     - Fixed. The study runs at the reset values of the register table.
     - Specification section 4.9.

4 Findings of the closing runs
==============================

The sign-off misses of the routed runs and the clock targets of the
closure were traced to their causes in the closure record (runs/closure.rst,
named by section below). Each is listed with its outcome and the run or
check that covers it. Run close-6 is ``make signoff`` at commit da43f4e
from an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 30

   * - ID
     - Finding
     - Severity
     - Outcome
     - Cover
   * - K1
     - The rtl check reported registers as differing or unmatched on route-2: the flow's synthesis merged flops of one D input, joined array elements into wide words and folded the sine tables' registers into their ROM cells (section 1).
     - high
     - Fixed in the synthesis script; equal flops are kept apart.
     - Sign-off rtl check, run close-6: pass. make equiv-sim (lockstep, 1,002,384 cycles): pass, fails on a netlist with one flop input tied low.
   * - K2
     - bank_read_data flops drove up to 350 fF against 300 fF (route-2 and route-3): the flow estimated Metal5 at half its extracted capacitance, so repair never saw the loads (section 2).
     - high
     - Fixed. Every estimate uses Metal5 at 0.160 fF/um, and the closing ECO repairs loads and slews judged on extraction.
     - Sign-off electrical check, run close-6: 19 of 19 items pass.
   * - K3
     - The closing ECO's route left trunk nets open, or at default width once their rule was taken off (sections 3 and 7.4).
     - high
     - Fixed. The ECO keeps the rule, and the final stage routes open nets again.
     - make trunk-widths (15 of 15 trunk nets at the rule's width) and make spef-opens (0 of 72,377 nets open) in run close-6, each seen to fail on its bad input; sign-off routing, lvs and parasitics: pass.
   * - K4
     - A hold delay cell of the ECO drove 331.5 fF against 300 fF in run close-5 (section 7.5).
     - medium
     - Fixed in the flow (commit 380e8c4): such a cell gets a buffer of its own.
     - Applied by a script to close-5's database: no miss. Run close-6 had no such cell, so the change was not exercised there.
   * - K5
     - The clock skew was 0.665 ns in close-2: every region was padded to a leaf that global routes read 0.38 ns late (section 7.2).
     - medium
     - Fixed. Leaves are padded into a 0.35 ns window below the deepest leaf (specification section 10.1).
     - make clock-report on close-6's extraction: 0.354 ns against 0.5 ns.
   * - K6
     - The insertion delay was 2.631 ns in close-5 against the target of 2.6 ns: a dummy load of the tree builder made a leaf net count as upper, and its far register took a pad (section 7.6).
     - medium
     - Fixed (commit da43f4e). Only a buffer that drives a net makes a net upper.
     - make clock-report on close-6's extraction: 2.552 ns.
   * - K7
     - The floorplan check reported the scan chains as OPEN and exited 0.
     - medium
     - Fixed. The check traces the eight chains in the placed database and fails on any break.
     - make check-floorplan-bad fails on a broken chain; run close-6 traced all eight chains.

5 Surviving mutants
===================

The sign-off mutant check (``signoff run signoff/ebro_acq.toml --only
bench,mutants`` at commit 22fe5e4, draw of the default seed) caught 28 of
30 general mutants and 17 of 20 control mutants, so it passed, and left the
five survivors below, numbered as the check of run close-8 prints them.
Each was traced through the RTL. Where no sequence at
the ports tells a survivor apart from the design, its equivalence to the
RTL is proved from reset by ``make mutant-proofs``, and each proof is also
seen to reject a changed mutant by ``make mutant-proofs-bad``. A proof runs
on the RTL files of its units with the mutation applied to a copy. On
commit 22fe5e4 with the proofs added, the five proofs passed and the five
changed mutants were rejected. Mutant 31 is told apart by a bench case
instead: with the case ``schedule`` added to run test=constant (commit
2d7f1e3), the check (run fn-1, ``--only design,bench,gatesim,coverage,mutants``)
caught it in that run and caught 29 of 30 general and 17 of 20 control
mutants, leaving the four survivors 24, 106, 108 and 109, each with its
proof.

.. list-table::
   :header-rows: 1
   :widths: 6 26 34 34

   * - Mutant
     - Mutation
     - Outcome
     - Cover
   * - 24
     - Sync counter memory (``sram_1p_256x16``, line 20): ``~write`` stuck
       at 1, so the macro's read register also loads on a write.
     - Not visible at the ports. The detector takes a counter word only
       in the cycle after the wrapper's output register loads it, and a
       write reaches the macro's read register one edge later. Sync
       confirmation, phase and offset are unchanged.
     - Proof ``sync_detect``: outputs and macro pins equal in every cycle,
       with the detector's own two assertions taken as assumptions (a
       clear starts only outside a pass with no counter update in
       progress, and no sync byte arrives during a clear or an update).
       Rejects a wrapper whose macro is never read.
   * - 31
     - Clock pin of the classifier's regional gate cell inverted.
     - Timing only. The classifier region is clocked on the falling
       edge, so the histogram clear and the classification end earlier
       and every result is the same. The specification states no phase
       length in cycles, and no equivalence holds.
     - Bench case ``schedule`` in run test=constant: a zero-sample capture
       with NOTIFY_EN set must notify exactly 39,091 core cycles after
       its START request is queued, the RTL's own count at commit
       26414d8, not a figure of the specification. The mutant notifies
       after 39,089 cycles and fails it; the RTL passes from three random
       starts.
   * - 106
     - ``record_enable`` (sequencer, line 580): ``upcoming_state ==
       CMA_DRAIN`` inverted, so recording is off in the last CMA drain and
       on in the tap load and histogram clear.
     - Not visible at the ports. The classifier takes ``record_enable``
       only together with ``output_valid``, and the equalizer gives no
       output outside a pass, so the changed cycles never meet an output.
     - Proof ``equalizer``: ``output_valid`` and ``pass_done`` only inside
       a pass, given one ``pass_start`` a pass and the equalizer's own rule
       on its start pulses. Proof ``sequencer``: with that rule assumed,
       every sequencer output and the recorded product equal, and one
       ``pass_start`` a pass. They reject a ``pass_done`` raised while the
       pass runs and recording outside the CMA pass.
   * - 108
     - Tap bank 0 (``sram_1p_256x32``, line 20): ``~write`` stuck at 1, as
       for mutant 24.
     - Not visible at the ports. The seed port, the configuration port and
       the lanes take a read word only in the cycle after the output
       register loads it.
     - Proof ``tap_banks``: arbiter and both banks, bank 1 unchanged.
       Grants, read valids and macro pins equal in every cycle, and read
       words equal in the cycle that each user takes them. Rejects an
       output register that loads only on an access.
   * - 109
     - Seed port (line 80): ``packet_channel`` loaded in every idle cycle
       instead of at ``seed_start``.
     - Not visible at the ports. The channel is read only outside the idle
       state, and the load at ``seed_start`` is the same.
     - Proof ``seed_port``: every output equal in every cycle, for any
       inputs. Rejects a channel loaded in every cycle.

The proofs use ``abc pdr`` through SymbiYosys, three engines of it side by
side with the first to decide ending the proof (commit 6638848), and fail
on any status other than a pass, a time-out included. A single pdr engine
ended the sequencer proof at its 30-minute time-out in run rel-12, on the
model that it had proved in 148 s in run close-8, since pdr's course
depends on wall-clock budgets. Flops start at zero in both designs, as
after the testbench's reset, and the resets stay free afterwards. In the
memory proofs the macro array is left out: a read returns any value, the
same in both designs, and the macro pins are compared so that both arrays
see the same writes. Three weaknesses remain. The proofs of 24 and 106 rest
on RTL assertions that only the testbench runs check. The two proofs of
106 take the equalizer's gated clock as running through a pass, which is
read from the sequencer's gate enable and not proved. The rule that each
user takes a tap word only in the cycle after its output register loads
(mutant 108) is read from the equalizer, seed port and configuration RTL,
not proved with them. The case that catches mutant 31 checks the RTL's
own cycle count, so any change of a phase's length fails it until the
count is measured again.

6 Review of the release 1.2 floorplan and grid
==============================================

The spare cells, the derived power grid and the open abstract of release
1.2 change the plan's floorplan and grid (specification, sections 8.4,
8.9 and 11.2), so the changed sections were reviewed against the
requirements alone. The findings below were each worked through with the
plan's own figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - The drop budget counted only rail spans between straps. With the
       first strap 13.6 um inside the core, the VDD rails ran 51.4 um
       (west) and 66.9 um (east) beyond their last via stack. At the peak
       estimate the east end gave 3.7 mV on the rail, 7.6 mV in the stack
       and 1.7 mV in the strap, 13.0 mV against the block's 9 mV.
     - medium
     - Fixed. The first strap is centred 2 um inside the core, so 62
       straps (31 a net) cover both edges and no rail runs more than
       41 um beyond a stack of its net.
     - Grid stage of run close-7; sign-off ir of close-7.
   * - G2
     - The strap term of the budget assumes a chip feed every 302.4 um
       along each strap, which neither the integration notes nor the
       read-back required. A single end feed gives 17.5 mV at the
       workload.
     - medium
     - Fixed. The integration notes require a TopVia2 landing at most
       302.4 um apart and within 151.2 um of each strap end, and the test
       top of the read-back fails on a strap fed less often.
     - make views and views-bad in run close-7.
   * - G3
     - The doubled pitch of section 8.4.6 was given 15.7 mV at the peak,
       which leaves out the strap term. Redone it gives 18.1 mV.
     - low
     - Corrected. The conclusion stands.
     - Specification, section 8.4.6.
   * - G4
     - The abstract obstructed Metal1 to Metal5 over the whole outline,
       over the signal pins on their own layers too, and the read-back
       checked only the supply pins against the obstructions.
     - medium
     - Fixed. Every pin shape is left open by its layer's spacing, and
       the read-back fails on any covered pin.
     - make views and views-bad in run close-7.
   * - G5
     - Gates and ties together were given as 1.4% of the placed block,
       which does not follow from the counts (992 of 62,837 is 1.6%).
     - low
     - Corrected to 1.6% by count.
     - Specification, section 8.9.

7 Findings of release 1.3
=========================

Two points that chip integration would raise against the views of release
1.2 were worked through for release 1.3 with the runs named below. The RTL
is unchanged, so neither touches the plan's units.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or decision
     - Cover
   * - R1
     - ``make antenna-strict`` on rel-13's GDS marked two nets into SRAM
       address pins over the cumulative ratio of 200, which the flow's
       check_antennas and sign-off's antenna check passed: B_ADDR[7] of
       u_capture_bank_1's SRAM at 252.3, and A_ADDR[0] of
       u_capture_bank_2's and 3's SRAMs, one net, at 215.7. The release
       1.2 record named them B_ADDR[2] and A_CLK, read from the wrong
       side of the mirrored bank 1. The installed OpenROAD ignores the
       SRAM pins' ANTENNAPARTIALMETALAREA and ANTENNAMAXAREACAR, the
       metal inside the macro, which the deck counts. The differences
       (82.8 and 43.3) match those pins' inner ratios (82.44 and 44.56).
     - high
     - Fixed for every input pin of the nine macros. The flow reads
       run-time copies of the SRAM abstracts whose ANTENNAGATEAREA is
       scaled by (190 - inner ratio) / 200, so that a net that
       check_antennas passes stays at most 190 with the inner metal,
       and repair_antennas protects each pin as the deck counts it.
       Sign-off's [[macro]] entries name the same copies.
     - ``make antenna-strict`` on rel-14's and rel-15's final GDS, no
       gate over 200. ``make antenna-strict-bad`` (every diode on an
       SRAM input net removed) detected inside rel-15's ``make
       signoff``, with gates up to a cumulative ratio of 559.9. Its
       first form could not be made in rel-14 (run record of release
       1.3, sections 2 and 7).
   * - R2
     - The abstract obstructs Metal1 to Metal5 over the whole outline, so
       a chip filler that reads it (OpenROAD's density_fill) leaves the
       block empty. Unfilled, the block breaks the kit's density rules
       (65 markers in rel-14's GDS), and its timing was
       signed without fill, which sign-off's extraction does not see.
     - medium
     - Decided: fill is left to the chip, with a filler that reads the
       merged GDS (specification, section 11.6). The kit's filler at its
       defaults leaves Metal1 to Metal5 under their density minimum on
       the block, and the fill's estimated capacitance takes the
       clk_core insertion over its design target.
     - ``make fill``, ``make fill-signoff`` and ``make fill-unfilled`` on
       rel-14's GDS; ``make fill-bound`` (an estimate); integration
       notes, section 4. These targets are those of commit bf8e156.
       The decision is reversed by finding R3.

8 Findings of release 1.4
=========================

Three points were worked through for release 1.4 with the runs named
below. The RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or decision
     - Cover
   * - R3
     - Release 1.3 left fill to the chip (R2). The chip's filler that
       reads the abstract cannot enter the outline, the kit's filler at
       its defaults left Metal1 to Metal5 at 22 to 30% against 35%, and
       the only timing figure with fill was an upper bound that took the
       whole setup margin (-1.822 ns) and the insertion target
       (3.063 ns). The chip could not time the block as filled.
     - high
     - Reversed. The block is delivered filled below TopMetal2 by a stage
       of its own, with shapes and spacings chosen per layer and keep-outs
       around the clock trunk, the tree and the slowest setup paths
       (specification, section 11.6). Sign-off's extraction leaves the
       fill out, so an extraction with the fill grounded stands in for it
       (a tool row of signoff/pending).
     - ``make fill-estimate`` and its bad inputs inside ``make signoff``
       (run record of release 1.4). The layout checks, DRC and LVS of
       sign-off judge the filled database and stream.
   * - R4
     - The global density alone does not show an 800 um window under 25%.
       The first fill of this release left one Metal4 window at 24.6%
       (1,200 to 2,000 um by 400 to 1,200 um), beside the SRAMs, whose
       obstruction the block may not fill.
     - medium
     - Fixed. Metal4 fill was brought to the kit's least fill spacing and
       0.6 um from metal. Every window of every layer below TopMetal2 is
       at 25% or more, the least being Metal2 at 26.35%.
     - The density variant of sign-off (signoff/ebro_acq.density.toml)
       inside ``make signoff``, and ``make density-report``, which lists
       the worst window of each layer.
   * - R5
     - Sign-off's equivalence of the routed netlist against the RTL rested
       458 of 22,679 compare points on random cycles, and no document
       listed them. 390 are bits 4 and up of the 20 multiplier products,
       which synthesis builds as Booth multipliers and the check's solver
       cannot match to the RTL's products. The other 68 (sine table
       outputs, carrier phase bits and an interpolator operand) were cut
       off by the solver's time-out.
     - medium
     - The time-out is tripled (patience 3 in the sign-off
       configurations), which proves the 68 and 38 of the product bits
       when the last solver pass ends (run fill-1). In rel-16 and in the
       ``--release`` run it did not end on the loaded machine, and 458
       points stayed on random cycles.
       352 product bits stay unproven, since only a synthesis without
       Booth multipliers proves them, at 13% more logic cells and a new
       layout of a frozen release. They are listed in the README and the
       integration notes.
     - Sign-off's rtl check in run rel-16; a synthesis without Booth
       multipliers on a scratch copy proved all 6,856 registers' next
       states.

9 Release 2.0 review
====================

Release 2.0 puts the register groups that load rarely behind leaf clock
gates to lower the workload power (specification, section 10.11). The plan
of that change was reviewed by one reviewer who had only the requirements
and the plan, and the findings below were fixed in the plan before the RTL
was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - The deepest equalizer leaf of release 1.4 arrives at 2.556 ns
       against the design target of 2.6 ns. A leaf gate (sg13g2_slgcp_1)
       cannot drive 48 to 96 clock pins within the slew limit, so a buffer
       must follow it, and a gate that adds a level to the tree puts the
       leaf at about 2.81 ns, over the limit of 2.7 ns. Even where the gate
       and its buffer replace two buffer levels, up to 0.05 ns remain, and
       every other region would be padded up to it.
     - high
     - Each leaf gate drives one buffer, and the pair takes the place of
       buffer levels of the regional tree: the gate is hung from the tree
       net whose arrival lets its flops end with the rest of its region.
       A trial through clock tree synthesis must show the deepest gated
       leaf within 2.6 ns before routing, and otherwise the regional trees
       are made shallower first.
     - The clock report of the trial tree (``make clock-trial``) and of the
       release's extracted database, with the deepest gated leaf.
   * - P2
     - The target of 54.0 mW needs about 13.2 mW of the 17.7 mW that the
       rarely loaded groups cost, yet the gates, the tree above them, the
       enables and the loads that remain were not estimated, so the target
       had no shown margin. "20% below" would also be 53.73 mW, not
       54.0 mW.
     - medium
     - The saving is estimated net by net on release 1.4's routed database
       from each group's measured load share, with the power of the gates,
       their buffers, the tree above them and the enables, and groups are
       added until the estimate lies at least 2 mW under 54.0 mW. The
       target is stated as 19.6% below release 1.4.
     - runs/gating_estimate_rel-16.rst; sign-off's power check and the
       power breakdown of the release against rel-16.
   * - P3
     - The plan's total, clock, flop and region figures seemed not to add
       up (20 mW of the equalizer unaccounted) and mixed two runs.
     - none
     - No fault. The breakdown reconciles its rows with the power check's
       own groups within 5 uW, and the total of rel-14 equals rel-16's
       (67.155 mW). The plan gives the equalizer region's split from one
       report.
     - The power breakdown of the release, its rows reconciled with
       sign-off's total.
   * - P4
     - ``sample_accept`` combines the interpolator's valid (timing region)
       with the equalizer's ready, so enables built only from flops of
       the gate's own region would need the valid registered, which moves
       the load by a cycle and changes the port behaviour.
     - low
     - An enable may also come from flops of a region whose gate the
       sequencer holds open for that handshake. It is timed against the
       leaf gate's actual clock arrival.
     - Gating setup at every leaf gate in sign-off timing and in the clock
       report; the locked testbench, bit for bit.
   * - P5
     - Without the hold multiplexer the delay line shifts through paths
       with no logic. Split over several leaf gates, 288 of them would
       launch and capture on different subtrees, bounded only by the skew
       target of 0.5 ns, and could miss hold at the fast corner.
     - low
     - The delay line and the pair buffer stay under one leaf gate with
       one subtree, and hold at the fast corner is repaired with delay
       cells where the tree leaves it short.
     - Hold at the fast corner in both modes in sign-off; the scan shift
       simulation through every chain.

The changed specification (section 10.11) was then reviewed once more by
one reviewer who had only the requirements and the specification. Its
findings and what was done with them are listed below. Q2 to Q4 and Q9
are still open in this version, Q3 and Q4 in part.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or decision
     - Cover
   * - Q1
     - The delay line loads on ``shift`` and the pair buffer on
       ``sample_accept``, yet they share one gate whose flops were said to
       keep only their data choices. A cycle with a sample accept and no
       shift would then shift the line a second time in the symbol, and
       every output of the pass would differ.
     - high
     - The text was wrong and the RTL is not: in an open cycle the line
       keeps its old value unless it shifts, and each pair register unless
       it takes the sample. The specification now says so.
     - Equalizer unit proof against release 1.4; the locked testbench.
   * - Q2
     - A gate hung from the tree net nearest in arrival can take a later
       net and put its flops 0.10 to 0.17 ns after the region's latest
       leaf, and padding never moves the deepest leaf back. The upper
       nets also have few free loads under the fanout limit.
     - high
     - Gates are hung again on the tree step's global routes, and a gate
       that ends after its region's last regional leaf moves to an
       earlier net; early subtrees are padded below their gate. One gate
       a region may hang from the strong buffer that now follows each
       regional gate, and the sinks of the macro channels get leaf roots
       of their own. Trial fx-7 reads 2.520 ns of insertion and 0.392 ns
       of skew on the correlated estimate (runs/release_2.0.rst, section
       3.4). Closed when the routed block's clock report meets the
       targets.
     - ``make clock-trial`` on release 2.0; the clock report of the
       release.
   * - Q3
     - Gate, buffer and one leaf level serve at most 64 flops. The delay
       line's 624 flops need five cells below the hang net, and gates of 66
       to 116 flops need four, beyond the leaf budget of 1.00 ns.
     - high
     - Open in part. The delay line stays under one gate (P5) and hangs
       from the buffer beside the equalizer's gate, 0.13 ns earlier than
       from a leaf root (trials fx-7 and fx-8). The budget has not been
       measured per subtree depth.
     - ``make clock-trial``; the clock report's table of leaf gates.
   * - Q4
     - The gate's own wire is taken at 0.15 ns a millimetre, but its delay
       grows with the square of its length, and a gate far from its hang
       net's driver escapes the pad rule for far sinks.
     - medium
     - Open in part. A gate more than 300 um from its tree net's driver
       takes its clock through a buffer beside that driver, so its wire no
       longer loads the tree net, and far registers move to a nearer leaf
       net or a twin leaf buffer. The hang rule counts 0.08 ns for the
       feeder beyond 300 um on top of the wire at 0.15 ns a millimetre;
       the square law of the wire is still not modelled.
     - ``make clock-trial``.
   * - Q5
     - The tap's update write depends on the centre window (pass and
       window settings), more than two gate levels from flops.
     - medium
     - Fixed in the RTL and now stated: the window mask is kept in 13
       flops, one a distance from the centre tap, loaded at the pass start.
     - Equalizer unit proof; the locked testbench (cases with
       CENTRE_PASSES).
   * - Q6
     - Sign-off's equivalence and the lockstep simulation compare release
       2.0's netlist with release 2.0's RTL, so nothing compares the
       function with release 1.4.
     - medium
     - Each changed unit is proved equal to its release 1.4 RTL at its
       ports from reset (``make unit-proofs``), except the whole timing
       recovery, whose proof did not end (signoff/pending). ``make
       lockstep`` now runs release 1.4's RTL against the current RTL at
       every port for 4.0 million core cycles with random traffic, resets
       and random inputs, and passes on this RTL; its bad input, a carrier
       start sum gate without its clear term, is rejected at core cycle
       234,478.
     - ``make unit-proofs unit-proofs-bad``; ``make lockstep
       lockstep-bad``; the locked testbench.
   * - Q7
     - A registered flag that resets to a value other than the decode of
       its sources' reset state differs in the first cycle after reset.
     - low
     - Each such flop resets to that decode (the sequencer's idle flag to
       1), and its assertion is checked from the first cycle after reset.
     - The testbench's reset runs; the unit proofs, which check the
       assertions.
   * - Q8
     - Scripts that trace clocks only through the regional gates would
       break the chains, miscount the 85% share or report five gates.
     - low
     - The scan tracer passes any clock gate, the clock report counts only
       ``u_gate_*`` cells as regional and lists every leaf gate, and the
       hand-off reports give gating slack at every gate.
     - The clock report and its two leaf bad inputs; the scan shift
       simulation, not yet run on release 2.0.
   * - Q9
     - The estimate leaves out the new select and flag flops (about
       0.35 to 0.55 mW), the gates' input wires, and counts shared upper
       buffers more than once when gates are summed.
     - low
     - Open. The estimate is about 14 mW under the target, so the terms
       do not decide the target, and the release is judged by sign-off's
       power check.
     - Sign-off's power check and the power breakdown of the release.
   * - Q10
     - Section 4.5 cleared the delay line at every pass start, which the
       RTL does not do.
     - low
     - The specification did not match the RTL, which has never cleared
       the line: the fill symbols overwrite it before the first output.
       Section 4.5 now says so.
     - The locked testbench.
   * - Q11
     - The 85% regional count with the new flops.
     - none
     - (5,815 + 24) / (6,739 + 41) is 86.1%.
     - The clock report.
   * - Q12
     - Gating setup and fast-corner hold at the leaf gates.
     - none
     - About 5.6 ns of setup slack, and positive hold, from the figures
       of section 10.
     - Sign-off timing; the clock report.
   * - Q13
     - Trunk, spread, regional gates and scan shift.
     - none
     - Unaffected, since every leaf gate sits below a regional gate and is
       open in shift.
     - The clock report; the scan shift simulation.
