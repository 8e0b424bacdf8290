# Ebro-ACQ

Ebro-ACQ is the blind QAM acquisition engine of an eight-channel J.83
downstream demodulator. For one channel at a time it captures 2,048 samples,
sweeps the candidate symbol rates, converges a 24-tap T/2 equalizer with a
carrier loop, classifies the QAM order, confirms transport sync (Annex A and
C) or equalizer lock (Annex B), and sends the converged taps to the
demodulator lane. It is one flat block, `ebro_acq`, in IHP SG13G2 at 120 MHz,
with nine SRAM macros and two equalizer lanes.

![Routed block, run close-6](runs/layout.png)

## Status

The block passes sign-off: run close-6, `make signoff` at commit da43f4e in a
fresh clone with an empty build folder, in one piece, took the frozen RTL
to GDS and ran `signoff run signoff/ebro_acq.toml --record` in both modes
at every corner, and the command's verdict was SIGNOFF PASS (29 checks
passed; frozen, rebuilt, levels, faults and record do not apply). The same
`make signoff` built the views and read them back, wrote the hand-off
reports and the layout picture, and ran the project's own checks, which all
passed and each failed on its bad input. The run is recorded in
runs/closure.rst, section 7.6. The RTL is frozen at commit 26414d8, which
added the fourth-power carrier start and the centre-tap window of the
acquisition-rate change, on the outline fixed at the first freeze (core
2,310.72 x 1,443.96 um, die 2,330.88 x 1,466.64 um, 3,418,562 um2), where it
starts at 54.7% utilization.

Not met: the acquisition rates of specification section 4.9 reach the
specification's 90% only for B 64-QAM, and two further acquisition items
stand open. They are the project's own rows of signoff/pending
(detection_rate, sync_short_capture, false_sync), which the sign-off
command does not judge.

Release 1.1 is the design of commit da43f4e, as close-6 built it; `signoff
run signoff/ebro_acq.toml --release` on close-6's database gave SIGNOFF PASS
(section Release 1.1 below). The commits after da43f4e change documents
and records only.

The table below holds the specification's targets against the measured
figures of close-6 (runs/signoff.csv, written by that run), unless the last
column names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Equalizer throughput | at most 32 cycles per output at 2 lanes | 32 | bench run test=workload |
| Equalizer lanes | 1 to 3 | 2 | bench, ID register |
| Function against the model | every case | every case of 12 bench runs matches bit for bit, on the RTL and on both netlists | signoff bench, gatesim |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.7% of branches | signoff coverage |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | signoff mutants |
| Acquisition, 64 and 256-QAM of each annex | 90% right order, 90% confirmed | **87 to 98% right order, 60 to 98% confirmed** (model, 100 channels a row) | specification section 4.9 |
| Size | about 32,000 instances (estimate) | 59,767 logic cells synthesized, 72,377 placed | signoff size, placement |
| Outline | 53% at the first freeze, then fixed | 3,418,562 um2; 54.7% starting utilization at the second freeze | floorplan check, signoff goals |
| Setup, both modes, every clock, slow corner | met | +0.418 ns (func), +24.2 ns (shift) | signoff slack |
| Hold, both modes, every clock, all corners | met | +0.026 ns worst (fast corner) | signoff slack |
| clk_core insertion delay | at most 2.7 ns (design target 2.6 ns) | 2.552 ns | clock report, extracted |
| clk_core skew, flops and SRAM clock pins | at most 0.6 ns (design target 0.5 ns) | 0.354 ns | clock report, extracted |
| Trunk arrival at the five gates, spread | at most 1.5 ns, 0.15 ns | 0.876 ns latest, 0.033 ns | clock report, extracted |
| Gate enables, gating setup | met, no exceptions | least slack +4.95 ns | clock report |
| clk_core flops behind a regional gate | at least 85% | 86.3% (5,815 of 6,739) | clock report |
| Clock slew at flops, typical corner | at most 150 ps | 65 ps | signoff clocks |
| Static IR drop per rail | at most 3% (36 mV) | 0.137% (1.6 mV) | signoff ir |
| DRC, LVS, antennas, opens | clean | clean, 0 markers | signoff drc, lvs, antenna, routing, parasitics |
| Slew, load, fanout | within the limits | within them | signoff electrical |

Closed: the acquisition-rate change (specification section 4.5), its review
(doc/design_review.rst, section 3), model, RTL and testbench; the rtl check,
whose failures came from the flow's synthesis merging equal flops and not
from the command; the capture banks' read path, by placing every SRAM
output register in front of its pin; the flow's Metal5 capacitance, which
was half its extracted figure; the write-address slew of close-2, whose
buffer came from a fanout repair on estimates; the clock skew (0.665 ns in
close-2, 0.354 ns now), by padding early leaves into a window below the
deepest leaf; the insertion target (2.631 ns in close-5, 2.552 ns now), by
padding far registers only on upper tree nets; the hold delay cell's load
of close-5; a closing ECO that keeps the clock trunk at its rule's width,
repairs antennas after its route, judges its result on extraction and
routes again the nets that its route leaves open; hold repair at global
route that ends in minutes; the floorplan check, which traces the eight
scan chains; the hand-off views, their read-back and `make reports`.

In the same `make signoff` the views were read back and the project's own
checks ran on close-6's final database: the flow checks of both modes, the
floorplan check with all eight chains traced, the clock report, the shift
simulation through the eight chains, the four-state simulation of the RTL
and the netlist, the lockstep simulation, the trunk widths and the
open-net walk of the extraction passed, and each check failed on its bad
input.

Open, as listed in signoff/pending: the acquisition rates, which reach the
specification's 90% only for B 64-QAM. C 64-QAM is bound by the sync bytes
that one capture holds, and 256-QAM by the decision-directed loop's
convergence (specification section 4.9); 16-QAM sync at short captures;
false sync confirmations. Also open: the start phase's clip, which no test
reaches; the start phase under a carrier offset, which the detection study
does not cover; two surviving mutants and three control mutants whose
changes, read from the RTL, do not reach an output, or only its timing (no
test was added for them); the ECO's buffer after an overloaded hold delay
cell (commit 380e8c4), which close-6 did not need and which was tried only
by a script on close-5's database; and the flow's final stage and hand-off
reports, which count antenna diodes as fanout where sign-off does not and
list one such net (fanout31696/X, 8 loads and 2 diodes). The README's
figures come from run close-6, judged by `make signoff` at commit da43f4e.

## Release 1.1

Release 1.1 is the design of commit da43f4e (RTL frozen at 26414d8), as run
close-6 built it with `make signoff` in a fresh clone from an empty build
folder; this README's figures are that run's. `signoff run
signoff/ebro_acq.toml --release` ran once on close-6's database, and its
verdict was SIGNOFF PASS: 30 checks passed, the record of runs/signoff.csv
among them, and frozen, rebuilt, levels and faults do not apply
(runs/release_1.1.txt). Under the release bars the command's DRC left out
the kit's extra rules, which it runs only below 10,000 cells, and neither
run checked density; no fill is drawn in the block. The SRAMs are black
boxes to DRC and LVS. The release's open items are the project's own rows
of signoff/pending (detection_rate, sync_short_capture, false_sync), which
the command does not judge.

Release 1.0, the design of commit e09a649 as run close-5 built it, failed
the release bars on one pin of the electrical check (runs/release_1.0.txt)
and is replaced by release 1.1.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Self-checking top-level testbench |
| model/ | Bit-exact reference model, detection study, stimulus, case and weight generators |
| tests/ | Model self-checks; cases/ holds generated test cases and bad inputs for the checks |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | Tcl flow library (lib/) and the block's settings and scripts (ebro_acq/) |
| signoff/ | Sign-off configuration, locked limits and open items |
| doc/ | Specification, interface, design review, integration notes |
| runs/ | Run table, run records, sign-off figures, layout picture |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6),
which judges the design, and Yosys with read_slang, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, Python 3.11 with NumPy and pytest, the IHP
SG13G2 kit in `$PDK_ROOT`, KLayout's Python module (`$PYTHON_EXE`) for the
GDS and the layout picture, and the extraction rules of the IHP platform of
the installed OpenROAD flow scripts (`$FLOW_HOME`), read where they lie.
Only SIGNOFF PASS from `signoff run signoff/ebro_acq.toml` signs the design
off. The project's own checks cover what the command does not: the shift
simulation through every chain, the four-state simulation, the clock report,
the floorplan and flow checks, the trunk widths, the open-net walk of the
final extraction, and a lockstep simulation of the RTL against the
synthesized netlist.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command (run by .ci/run): sign-off's lock, design, bench, coverage and mutant checks, the model's self-checks, the flow through global placement with its checks, the lockstep simulation, sign-off's early checks, and each own check against its bad input; about 13 minutes here |
| `make place` | Synthesis, floorplan, grid, global placement with scan stitching, and detailed placement under build/ebro_acq/ |
| `make cts groute route final` | Clock trunk and trees, global routing with repairs, detailed routing, and the final database with the closing ECO |
| `make gds views reports` | The GDS, the hand-off views read back once, and the timing reports at both corners in both modes |
| `make clock-report scan-sim fourstate equiv-sim trunk-widths spef-opens` | Clock figures against their limits, shift simulation through every chain, four-state simulation, RTL against the netlist, the trunk's wire widths, and every net of the final extraction joined to its pins |
| `make signoff` | Everything from the sources to the GDS, then `signoff run --record` in both modes, the views and reports on its parasitics, the layout picture and the project's own checks; 2 h 36 min in run close-6 |
| `python3 model/detection.py --captures 100 --seed 1 --workers 6` | The detection study of specification section 4.9 |
| `python3 model/cases.py` | Regenerates the test cases |
