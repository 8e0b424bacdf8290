# Ebro-ACQ

Ebro-ACQ is the blind QAM acquisition engine of an eight-channel J.83
downstream demodulator. For one channel at a time it captures 2,048 samples,
sweeps the candidate symbol rates, converges a 24-tap T/2 equalizer with a
carrier loop, classifies the QAM order, confirms transport sync (Annex A and
C) or equalizer lock (Annex B), and sends the converged taps to the
demodulator lane. It is one flat block, `ebro_acq`, in IHP SG13G2 at 120 MHz,
with nine SRAM macros and two equalizer lanes.

![Routed block, run rel-16 (fill not drawn): macros, cell density, clock trunk and its five gates, spare clusters, pin sides](runs/layout.png)

## Status

Work on release 2.0 is in progress on this branch, and it is not yet a
release. Release 2.0 puts the register groups that load rarely behind leaf
clock gates to bring the workload power from 67.155 mW to at most 54.0 mW,
with function, throughput, outline and clock targets unchanged
(specification, section 10.11). The RTL of this commit has 89 leaf gates on
3,694 flops, none of more than 64 flops but the delay line's. The locked
testbench passes in every run on it, every changed unit is proved equal to
its release 1.4 RTL at its ports except the whole timing recovery (whose
units are proved one by one, signoff/pending), and `make lockstep` runs
release 1.4's RTL against this RTL at every port for 4.0 million core
cycles without a difference. The saving is estimated at about 27.4 mW on
release 1.4's routed database (runs/gating_estimate_rel-16.rst). The
equalizer's other rarely loaded groups are not gated yet.

The tap banks follow LANES: the block holds one bank macro a lane, and
the bank select, the read return, the seed port's addressing and the
configuration map follow the lane count (0x200 to 0x2FF at one lane,
0x200 to 0x4FF at three; interface, section 3.3). At LANES = 2 nothing
changes at a port: the configuration unit, the packet parser and the
equalizer are proved equal to release 1.4 at their ports, and the locked
testbench passes 17 of 17. `make lanes`, part of the test command, sends a
seed packet at three lanes and checks every tap word against the lanes'
tap registers and the third bank, and sends a read and a write of 0x300
and 0x3FE at one lane; it failed on the RTL before the mend (seed words 17
to 24 carried taps 0 to 7, and 0x3FE was accepted at one lane). `make
signoff` now fails on the density variant's verdict, in which TopMetal2's
global rule alone stands in signoff/pending, and its bad input (the filled
stream without its Metal2 fill) must fail the variant.

The tree step now gives the sinks in each channel between stacked macros
a leaf root at the channel's open end and puts one strong buffer after
each regional gate, and the final stage resizes a clock feeder that ends
the tree (specification, sections 10.11 and 11.1). This RTL has been laid
out and signed off in run fx-12: `make signoff` in a clone of c1656a4 on
the build folder of run fx-10, so that make kept synthesis, placement, the
tree step and routing of runs fx-7 to fx-10 and rebuilt from the final
stage on (runs/release_2.0.rst, section 3.6; runs/fx-12.txt;
runs/layout_fx-12.png, with the 89 leaf gates marked). Run fx-13, `make
final` in a fresh clone of c1656a4 with an empty build folder, built the
same final database (its extractions and netlist equal fx-12's but for the
SPEF date line), and run fx-14, `make signoff` in that clone at 7bcd70f,
gave SIGNOFF PASS with the same figures and exited 0 after 4,878 s. Sign-off on fx-12's filled database
gave SIGNOFF PASS with 28 checks: DRC clean with the kit's extra rules, LVS
clean, setup +0.344 ns and hold +0.053 ns at the worst corners, and
43.48 mW at the workload against release 1.4's 67.155 mW and release
2.0's target of 54.0 mW. The clock report on the extracted final database
reads 2.549 ns of insertion and 0.448 ns of skew, against 2.6 ns and
0.5 ns, and 2.556 ns and 0.446 ns on the grounded-fill estimate. Every
project check passed, every bad input was detected, and `make signoff`
exited 0 after 8,243 s: the stricter antenna reading finds no gate over
its limit, the density variant failed only TopMetal2's global rule (its
bad input failed on Metal2's), and the grounded-fill estimate reads no
failing endpoint, gate or limit in either mode at either corner. The final
stage mends on the routed database the two misses of the previous run,
fx-10: it puts antenna diodes on the input nets of three cells that the
stricter antenna reading put at 200.1 to 200.5 against 200, and a repeater
on the net to capture bank 2's A_DIN[5], which ran about 1.6 mm round the
bank and read 0.683 ns of slew against 0.595 ns with grounded fill. The
diode step names its three cells, which belong to this route, and stops
if one is missing. The change was reviewed twice
(doc/design_review.rst, section 9); findings Q2 to Q4 on how leaf gates
are hung in the tree and Q9 (terms left out of the estimate) are open.
`make signoff` at this commit does not give a release: release 2.0 has
not been built by one `make signoff` in a fresh clone (fx-13 and fx-14
are two make invocations), its power goal is
not yet in the sign-off configuration and `signoff run --release` was not
run. Release 1.4 is
rebuilt by `make signoff` at its commit b9ccf8a, and the table below and
the picture above are its own. The local test command of 0ebacaf in a
fresh clone with an empty HOME gave ci: PASS in 431 s.

Release 1.4 is the design of commit b9ccf8a (RTL frozen at 26414d8), as
run rel-16 built it with one `make signoff` in a fresh clone from an empty
build folder and an empty HOME, in one piece. The block is delivered filled
below TopMetal2, and sign-off judged the filled database and stream. That
run ran `signoff run signoff/ebro_acq.toml --record` in both modes at every
corner, and the command's verdict was SIGNOFF PASS (28 checks passed; lock,
frozen, rebuilt, levels, faults and record do not apply in the clone's
folder), with a clean DRC of the kit's 862 rules, its extra rules included
(4,937 s). The kit's density rules, run by sign-off in a configuration
variant on the same stream, passed on every layer below TopMetal2,
globally and in every 800 um window; TopMetal2's global rule fails as
expected, since that layer is the chip's. Sign-off's extraction leaves out
the fill that the database holds, so the timing and clock figures with the
fill rest on the project's extraction with every fill shape grounded (`make
fill-estimate`, an estimate on the safe side), which met every target:
2.577 ns of insertion, 0.336 ns of skew, trunk arrival 0.893 ns with a
spread of 0.035 ns, gating setup +5.005 ns, 86.3% of clk_core flops behind
a regional gate, and no failing endpoint in either mode at either corner
(the hand-off reading of functional setup is +0.161 ns, against +0.200 ns
without fill). The fill adds 9.9% to the wire capacitance and an estimated
0.44 mW of switching power at the workload (0.14 mW of it in the clock
network). The same `make signoff` ran `make antenna-strict` on the filled
GDS (no gate over a limit), built the views and read them back, wrote the
hand-off reports and the layout picture, and ran the project's own checks
and the mutant proofs: every check passed, each of the 25 bad inputs was
detected, and `make signoff` exited 0 after 15,993 s (4 h 26 min). rel-16's final and
filled databases equal rel-15's and those of run fill-1 byte for byte, and
its stream has fill-1's layout. `signoff run signoff/ebro_acq.toml
--release` from the project's folder on that database gave SIGNOFF PASS
with 30 checks, the locked limits and the record of runs/signoff.csv among
them (runs/release_1.4.txt, 3,830 s). The runs are recorded in
runs/release_1.4.rst.

Release 1.4 changes the implementation of release 1.3 in these ways. A
fill stage after the closing ECO draws metal fill on Metal1 to TopMetal1
into the database, with shapes and spacings chosen per layer from the
density that each layer lacked and with keep-outs around the clock trunk,
the clock tree and the slowest setup paths, and the stream adds Activ and
GatPoly fill clear of every cell (specification, section 11.6). Sign-off's
main configuration judges `10_fill.odb` and `10_fill.gds`, and its
equivalence check gets three times its time-out (patience 3), so that its
last solver pass can end. Whether it ends depends on the machine's load, and
the count of compare points left on random cycles varies with it: 352 of
22,679 in run fill-1, whose last pass ended, and 458 in rel-16 and in the
`--release` run, whose last pass did not. `make signoff` runs the density variant
(signoff/ebro_acq.density.toml), lists its rules and each layer's worst
window, and runs the fill estimate with its bad inputs.

Not met: the acquisition rates of specification section 4.9 reach the
specification's 90% only for B 64-QAM, and two further acquisition items
stand open. They are the project's own rows of signoff/pending
(detection_rate, sync_short_capture, false_sync), which the sign-off
command does not judge. signoff/pending also holds the tool row
fill_timing: sign-off cannot sign the timing with fill, and the estimate
stands in for it.

The table below holds the specification's targets against the measured
figures of run rel-16 (release 1.4; runs/signoff.csv holds them), unless
the last column names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Equalizer throughput | at most 32 cycles per output at 2 lanes | 32 | bench run test=workload |
| Equalizer lanes | 1 to 3 | 2 | bench, ID register |
| Function against the model | every case | every case of 12 bench runs matches bit for bit, on the RTL and on both netlists | signoff bench, gatesim |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.7% of branches | signoff coverage |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 17 of 20; the four survivors proved equal to the RTL | signoff mutants, make mutant-proofs |
| Acquisition, 64 and 256-QAM of each annex | 90% right order, 90% confirmed | **87 to 98% right order, 60 to 98% confirmed** (model, 100 channels a row) | specification section 4.9 |
| Size | about 32,000 instances (estimate) | 59,767 logic cells synthesized, 73,326 placed | signoff size, placement |
| Spare cells | 1 to 2% of the logic cells | 744 gates (1.2%) and 248 ties in 62 clusters | floorplan check |
| Outline | 53% at the first freeze, then fixed | 3,418,562 um2; 54.7% starting utilization at the second freeze | floorplan check, signoff goals |
| Setup, both modes, every clock, slow corner | met | +0.521 ns (func), +24.06 ns (shift) | signoff slack |
| Hold, both modes, every clock, all corners | met | +0.058 ns worst (fast corner) | signoff slack |
| clk_core insertion delay | at most 2.7 ns (design target 2.6 ns) | 2.577 ns with fill (2.556 ns without) | clock report, grounded-fill estimate |
| clk_core skew, flops and SRAM clock pins | at most 0.6 ns (design target 0.5 ns) | 0.336 ns with fill (0.335 ns without) | clock report, grounded-fill estimate |
| Trunk arrival at the five gates, spread | at most 1.5 ns, 0.15 ns | 0.893 ns latest, 0.035 ns with fill (0.890, 0.041 without) | clock report, grounded-fill estimate |
| Gate enables, gating setup | met, no exceptions | least slack +5.005 ns with fill (+5.154 without) | clock report, grounded-fill estimate |
| clk_core flops behind a regional gate | at least 85% | 86.3% (5,815 of 6,739) | clock report |
| Clock slew at flops, typical corner | at most 150 ps | 115 ps | signoff clocks |
| Static IR drop per rail | at most 3% (36 mV) | 0.167% (2.00 mV), fed over every strap | signoff ir |
| Supply straps open to TopMetal2 | every strap | all 62 (31 VDD, 31 VSS), 2,697 TopVia2 cuts clear of obstructions; no pin covered | view read-back, test top |
| Timing with fill, both modes, both corners | met | met; hand-off reading of func setup +0.161 ns (+0.200 without), hold +0.061 ns | make fill-estimate (an estimate) |
| Density below TopMetal2, global | Metal1 to Metal5 35 to 60%, TopMetal1 25 to 70%, Activ 35 to 55%, GatPoly 15% | Metal1 40.46, Metal2 35.78, Metal3 37.77, Metal4 41.81, Metal5 41.86, TopMetal1 34.09, Activ 36.37, GatPoly 22.07% | signoff drc, density variant |
| Density in each 800 um window | 25 to 75% (metal), 25 to 65% (Activ) | least 26.35% (Metal2), most 50.28% (Metal5) | make density-report |
| Equivalence of the final netlist to the RTL | proved | 22,221 of 22,679 points proved, 458 over random cycles (multiplier product bits, carrier loop and sine table bits); 352 in run fill-1 | signoff rtl |
| DRC, LVS, antennas, opens on the filled layout | clean | clean: no marker among the kit's 862 rules, its extra rules included; LVS clean | signoff drc, lvs, antenna, routing, parasitics |
| Antennas, stricter reading of the kit's deck | no gate over the ratio of 200 | none over it on the filled GDS | make antenna-strict |
| Slew, load, fanout | within the limits | within them | signoff electrical |

Closed in release 1.4: the block's fill below TopMetal2, designed for
density and timing, with the density rules met and the timing and clock
targets met on the grounded-fill estimate (doc/design_review.rst, section
8, findings R3 and R4); the record of the unproven equivalence points and
the 106 of them that a longer time-out proves (finding R5); release 1.4
itself (rel-16).

Open: the acquisition rates, which reach the specification's 90% only for
B 64-QAM. C 64-QAM is bound by the sync bytes that one capture holds, and
256-QAM by the decision-directed loop's convergence (specification section
4.9); 16-QAM sync at short captures; false sync confirmations. These are
the project's rows of signoff/pending. Also open: the timing with fill,
which sign-off's extraction cannot see (the tool row fill_timing), so that
it rests on the grounded-fill estimate, and floating fill as drawn was not
extracted; 458 of the 22,679 compare points of sign-off's equivalence
check in rel-16 and in the `--release` run, which rest on 64 random runs of
20,000 cycles. 352 of them are multiplier product bits that the check's
solver cannot match to synthesis's Booth multipliers (a synthesis without
them proves every point, at 13% more logic cells and a new layout). The
other 106 are proved only when the check's last, time-bound solver pass
ends, which it did in run fill-1 and not in the release's own runs. Further open points:
the kit's unmodified antenna deck was not run on its own; the density
variant leaves out the kit's extra rules, which the main configuration
runs; the case that catches mutant 31 checks the RTL's own cycle count,
which no figure of the specification states, so any change of a phase's
length fails it until the count is measured again; the start phase's clip,
which no test reaches; the start phase under a carrier offset, which the
detection study does not cover; the ECO's buffer after an overloaded hold
delay cell (commit 380e8c4), which no full run since close-5 has needed
and which was tried only by a script on close-5's database; and the flow's
final stage and hand-off reports, which count antenna diodes as fanout
where sign-off does not. The README's table and figures come from run
rel-16, `make signoff` at commit b9ccf8a.

## Release 1.3

Release 1.3 is the design of commit bf8e156 (RTL frozen at 26414d8), as
run rel-15 built it with one `make signoff` in a fresh clone from an empty
build folder and an empty HOME, in one piece. That run ran `signoff run
signoff/ebro_acq.toml --record` in both modes at every corner on the final
database, and the command's verdict was SIGNOFF PASS (28 checks passed;
lock, frozen, rebuilt, levels, faults and record do not apply in the
clone's folder). The clock report on the extracted final database met
every target (2.556 ns of insertion, 0.335 ns of skew, trunk arrival
0.890 ns with a spread of 0.041 ns, gating setup +5.154 ns at the least
gate, 86.3% of clk_core flops behind a regional gate). `make
antenna-strict`, a step of `make signoff`, marked no gate over a limit on
the final GDS, and its bad input was detected. The same `make signoff`
built the views and read them back, wrote the hand-off reports and the
layout picture, and ran the project's own checks and the mutant proofs:
every check passed, each of the 23 bad inputs was detected, and `make
signoff` exited 0 after 13,400 s (3 h 43 min). `signoff run
signoff/ebro_acq.toml --release` from the project's folder on rel-15's
database gave SIGNOFF PASS with 30 checks, the locked limits and the
record of runs/signoff.csv among them (runs/release_1.3.txt, 1,663 s). The
runs are recorded in runs/release_1.3.rst, section 7. The block is on the
outline fixed at the first freeze (core 2,310.72 x 1,443.96 um, die
2,330.88 x 1,466.64 um, 3,418,562 um2), where it starts at 54.7%
utilization before the spare cells.

Release 1.3 changes the implementation of release 1.2 in these ways. The
flow and sign-off's [[macro]] entries read run-time copies of the SRAM
abstracts whose input gate areas allow for the metal inside the macros,
which the installed OpenROAD does not count, so that antenna repair
protects every input pin of the nine macros as the kit's deck counts it
(131 diodes in rel-15). `make antenna-strict` and its bad input run inside
`make signoff`. Fill is left to the chip, decided from a recorded fill
run (specification, section 11.6). The workload's power is broken down
by clock region, kind and register group (`make power-breakdown`,
runs/power_rel-14.rst). `make ci` runs the function checks beside the
flow. Run rel-14, the same `make signoff` at commit bef67e0, gave the same
sign-off figures, but its make exited 2 because the bad input of the
strict deck could not be made on its database (runs/release_1.3.rst,
section 2).

Closed in release 1.3: the antenna miss at the SRAM pins that the stricter
reading of the kit's deck found on release 1.2, mended at its cause for
every macro input, with `make antenna-strict` and its bad input inside
`make signoff` (doc/design_review.rst, section 7, finding R1); the fill
decision, made from a recorded run of the kit's filler and sign-off's DRC
with density and LVS on the filled GDS (finding R2); the workload's power
table by region, kind and register group; `make ci` with its steps side
by side (769 s for commit 20c2566 in a fresh clone); release 1.3 itself (rel-15).

## Release 1.2

Release 1.2 is the design of commit 84cb8ca, as run rel-13 built it with
one `make signoff` in a fresh clone from an empty build folder, in one
piece. That run ran `signoff run signoff/ebro_acq.toml --record` in both
modes at every corner on the final database, and the command's verdict was
SIGNOFF PASS (28 checks passed; lock, frozen, rebuilt, levels, faults and
record do not apply in the clone's folder). The same `make signoff` built
the views and read them back, wrote the hand-off reports and the layout
picture, and ran the project's own checks and the mutant proofs: every
check passed, each of the 22 bad inputs was detected, and `make signoff`
exited 0 after 13,847 s (3 h 51 min). The clock report on the extracted final database met every
target (2.565 ns of insertion, 0.338 ns of skew). `signoff run
signoff/ebro_acq.toml --release` from the project's folder on rel-13's
database gave SIGNOFF PASS with 30 checks, the locked limits and the record of runs/signoff.csv among them (runs/release_1.2.txt, 2,102 s). The runs are
recorded in runs/release_1.2.rst, sections 11 to 13. The RTL is frozen at
commit 26414d8, on the outline fixed at the first freeze (core 2,310.72 x
1,443.96 um, die 2,330.88 x 1,466.64 um, 3,418,562 um2), where it starts at
54.7% utilization before the spare cells.

Run rel-13 rebuilt the database of run rel-12 (commit 2d7f1e3) byte for
byte: every stage's database up to the final one is the same file, and
sign-off wrote the same runs/signoff.csv. The commits between them run
three pdr engines on each mutant proof (6638848), so that one slow course
of pdr no longer times a proof out as in rel-12, and give the abstract's
signal pins antenna values and its clock pins USE CLOCK (84cb8ca).

Release 1.2 changes the implementation of release 1.1 in these ways. The
abstract leaves the TopMetal1 supply straps open to the chip's TopVia2
along their whole length, and every signal pin open at its edge; the timing
models give VDD and VSS as supply pins and are written, one corner a
session, from the SDC without its driving cells; the read-back joins the
straps from TopMetal2 in a test top and fails on a covered pin or strap. 62
clusters of spare cells (744 gates, 1.2% of the logic cells, and 248 ties)
stand FIRM on an 11 by 7 grid from the floorplan on, tied, out of the
chains and named `spare*`, and the floorplan check counts them. The grid's
widths and pitches are derived in the specification (section 8.4), and the
straps now cover both core edges with 31 of each net. The closing ECO
routes the clock trunk afresh in every round, and no longer opens trunk
nets. The README's picture shows the macros, the cells, the trunk and its
gates, the spares and the pin sides. Every signal pin of the abstract carries its
gate area, diffusion area and the block's own wire a layer each, for the
chip's antenna check, and the clock pins are USE CLOCK.

Closed in release 1.2: supply straps and signal pins that the chip can
reach in the abstract, with their read-back and bad inputs; supply pins in
the timing models, and models written without the SDC's driving cells;
the spare cells and their checks; the grid's derivation and the edge
straps that it called for; the review of those changes
(doc/design_review.rst, section 6, findings G1 to G5); the layout picture;
equivalence proofs from reset for the surviving mutants 24, 106, 108 and
109, which no port sequence tells apart from the design (make
mutant-proofs), and a bench case that catches mutant 31 by the engine's
cycle count (doc/design_review.rst, section 5); the trunk nets that the
closing ECO opened, now routed afresh in each ECO round, so that rel-12's
and rel-13's extractions found none open and no open-net round ran
(runs/release_1.2.rst, section 1); a `make signoff` from an empty folder,
in one piece, that exits 0 (rel-13); antenna values on every signal pin of
the abstract and USE CLOCK on its clock pins, with their read-back and bad
input (runs/release_1.2.rst, section 11).

Under the release bars the command's DRC leaves out the kit's extra rules,
which it runs only below 10,000 cells; rel-13's own sign-off run did run
them and found no marker. Neither run checked density, and the block draws
no fill. The SRAMs are black boxes to DRC and LVS. The release's open
items were the project's own rows of signoff/pending (detection_rate,
sync_short_capture, false_sync), which the command does not judge, and the
antenna miss at the SRAM pins that release 1.3 mends. Release 1.2's
figures are in runs/release_1.2.rst, section 12, and `make signoff` at
commit 84cb8ca rebuilds the release.

Two earlier builds of the same implementation also gave SIGNOFF PASS and
passed the release check: run rel-12 at commit 2d7f1e3, one `make signoff`
from an empty folder whose database rel-13 rebuilt byte for byte, but whose
make exited with an error when one mutant proof ran into its time-out; and
run close-8 at commit c4dd789, in run close-7's build folder, whose closing
ECO opened four trunk nets that its open-net round joined again
(runs/release_1.2.rst, sections 5 to 8). Release 1.2 is rel-13's build.

## Release 1.1

Release 1.1 is the design of commit da43f4e (RTL frozen at 26414d8), as run
close-6 built it with `make signoff` in a fresh clone from an empty build
folder. `signoff run signoff/ebro_acq.toml --release` on close-6's database
gave SIGNOFF PASS with 30 checks (runs/release_1.1.txt). `make signoff` at
da43f4e still rebuilds it. Its abstract obstructs TopMetal1 over every
supply strap, its timing models give VDD and VSS as plain inputs, and it
has no spare cells; release 1.2 replaces it.

Release 1.0, the design of commit e09a649 as run close-5 built it, failed
the release bars on one pin of the electrical check (runs/release_1.0.txt)
and is replaced by release 1.1.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Self-checking top-level testbench |
| model/ | Bit-exact reference model, detection study, stimulus, case and weight generators |
| tests/ | Model self-checks; cases/ holds generated test cases and bad inputs for the checks, bad/ and power/ those of later checks, equiv/units/ the unit proofs |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | Tcl flow library (lib/) and the block's settings and scripts (ebro_acq/) |
| signoff/ | Sign-off configuration, locked limits and open items |
| doc/ | Specification, interface, design review, integration notes |
| runs/ | Run table, run records, sign-off figures, layout picture |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6),
which judges the design, and Yosys with read_slang, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, SymbiYosys with yosys-abc for the mutant
proofs, Python 3.11 with NumPy and pytest, the IHP
SG13G2 kit in `$PDK_ROOT`, KLayout's Python module (`$PYTHON_EXE`) for the
GDS and the layout picture, and the extraction rules of the IHP platform of
the installed OpenROAD flow scripts (`$FLOW_HOME`), read where they lie.
Only SIGNOFF PASS from `signoff run signoff/ebro_acq.toml` signs the design
off. The project's own checks cover what the command does not: the shift
simulation through every chain, the four-state simulation, the clock report,
the floorplan and flow checks with the spare cells, the trunk widths, the
open-net walk of the final extraction, the read-back of the hand-off views
with its test top, a lockstep simulation of the RTL against the
synthesized netlist, the proofs of the surviving mutants, and the
timing with fill, which sign-off's extraction leaves out (a tool row of
signoff/pending; `make fill-estimate` stands in for it). `make
antenna-strict` also needs the `klayout` program.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command (run by .ci/run): sign-off's lock, design, bench, coverage and mutant checks, the model's self-checks, the flow through global placement with its checks, the lockstep simulation, sign-off's early checks, and each own check against its bad input; 639 s for 48d2893 in a fresh clone with an empty HOME |
| `make place` | Synthesis, floorplan, grid, global placement with scan stitching, and detailed placement under build/ebro_acq/ |
| `make cts groute route final` | Clock trunk and trees, global routing with repairs, detailed routing, and the final database with the closing ECO |
| `make gds views reports` | The GDS, the hand-off views read back once, and the timing reports at both corners in both modes |
| `make clock-report scan-sim fourstate equiv-sim trunk-widths spef-opens` | Clock figures against their limits, shift simulation through every chain, four-state simulation, RTL against the netlist, the trunk's wire widths, and every net of the final extraction joined to its pins |
| `make mutant-proofs mutant-proofs-bad` | Equivalence proofs from reset of the surviving mutants that no port sequence tells apart from the design (SymbiYosys, three abc pdr engines a proof), and each proof against a changed mutant that it must reject; 173 s at commit 6638848 |
| `make signoff` | Everything from the sources to the filled GDS, then `signoff run --record` in both modes with the density variant and the strict antenna deck beside it, the views and reports on its parasitics, the layout picture, the fill estimate and the project's own checks, the mutant proofs among them; 15,993 s (4 h 26 min) in run rel-16 from an empty build folder, beside other runs |
| `make antenna-strict` | The kit's antenna deck rewritten at run time so that a driver's diffusion does not protect a gate, on the final GDS, with every gate over a limit listed; a step of `make signoff` with its bad input `make antenna-strict-bad`; 771 s in rel-14, 1,934 s in rel-15 on a slower machine |
| `make power-breakdown` | Sign-off's workload power table by clock region, kind and register group |
| `make power-groups gating-estimate` | The load share, flop power and tree power of every register group of every region from the workload run, and the leaf gates' saving estimated net by net on a routed database of release 1.4 (runs/power_groups_rel-16.rst, runs/gating_estimate_rel-16.rst) |
| `make unit-proofs unit-proofs-bad` | Each unit that release 2.0 changed proved equal to its release 1.4 RTL at its ports from reset (SymbiYosys, leaf gates as enable flops), and each proof against a changed unit that it must reject |
| `make clock-trial` | The clock report of the built tree on global routes with Metal4 and Metal5 correlated against release 1.4's extraction, the gate before routing, and the reading on the kit's figures beside it |
| `make lockstep lockstep-bad` | Release 1.4's RTL against the current RTL at every output port, 4.0 million core cycles of random traffic, resets and random inputs (about 70 s), and a changed carrier start that it must reject |
| `make fill gds` | The metal fill of the final database, clear of the clock and the slowest setup paths, and the stream with Activ and GatPoly fill |
| `make density-signoff density-report` | Sign-off's DRC with the kit's density rules on the filled stream (signoff/ebro_acq.density.toml) and its rule list; a step of `make signoff` |
| `make fill-estimate fill-estimate-bad` | Timing, clock figures, capacitance and switching power with every fill shape grounded in the extraction, an estimate that stands in for the fill that sign-off's extraction leaves out; a step of `make signoff` |
| `python3 model/detection.py --captures 100 --seed 1 --workers 6` | The detection study of specification section 4.9 |
| `python3 model/cases.py` | Regenerates the test cases |
