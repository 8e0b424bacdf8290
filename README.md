# Ebro-ACQ

Ebro-ACQ is the blind QAM acquisition engine of an eight-channel J.83
downstream demodulator. For one channel at a time it captures 2,048 samples,
sweeps the candidate symbol rates, converges a 24-tap T/2 equalizer with a
carrier loop, classifies the QAM order, confirms transport sync (Annex A and
C) or equalizer lock (Annex B), and sends the converged taps to the
demodulator lane. It is one flat block, `ebro_acq`, in IHP SG13G2 at 120 MHz,
with nine SRAM macros and two equalizer lanes.

![Routed block, run route-2](runs/layout.png)

## Status

The design is not signed off. The RTL is frozen at commit 73faab0 (the last
change to rtl/), with the outline fixed at a core of 2,310.72 x 1,443.96 um
and a die of 2,330.88 x 1,466.64 um (3,418,562 um2), which gives 52.9%
starting utilization. The full block is routed and streamed to GDS, and
`signoff run signoff/ebro_acq.toml` has run on it in both modes at every
corner (run route-2, flow of commit d7177ba). It passed 22 checks and failed
7: four clock trunk nets left open by the closing ECO's reroute (routing,
lvs, parasitics and drc), one antenna, one SRAM input slew and three flop
loads (electrical), and the rtl check, which does not serve this design's
merged registers and for which the project's lockstep simulation stands
in. The flow was then fixed for the first six, as run route-3 shows below,
and signoff/pending lists what is still open.

The table below holds the specification's targets against the measured
figures. The function rows come from CI on commit d7177ba, the others from
run route-2 unless the last column names another run. Runs and their
commits are listed in runs/README.rst.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Equalizer throughput | at most 32 cycles per output at 2 lanes | 32 | bench run test=workload |
| Equalizer lanes | 1 to 3 | 2 | bench, ID register |
| Function against the model | all cases | 24 of 24 cases match bit for bit | bench, 11 runs, 17 s of simulation |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | signoff mutants |
| Size | about 32,000 instances (estimate) | 55,629 logic cells synthesized, 66,478 placed | signoff size, placement |
| Starting utilization | 53% | 52.9% | floorplan |
| Setup, both modes, every clock, slow corner | met | +0.154 ns (func), +24.2 ns (shift) | signoff slack |
| Hold, both modes, every clock, all corners | met | +0.056 ns worst (fast corner) | signoff slack |
| clk_core insertion delay | at most 2.7 ns | 2.39 ns | clock report, extracted |
| clk_core skew, flops and SRAM clock pins | at most 0.6 ns | 0.59 ns | clock report, extracted |
| Trunk arrival at the five gates, spread | at most 1.5 ns, 0.15 ns | 0.80 ns latest, 0.08 ns | clock report, extracted |
| Gate enables, gating setup | met, no exceptions | least slack +5.07 ns | clock report |
| clk_core flops behind a regional gate | at least 85% | 85.8% (5,463 of 6,370) | clock report |
| Static IR drop per rail | at most 3% (36 mV) | 0.13% (1.5 mV) | signoff ir |
| DRC, LVS, antennas | clean | route-2: 7 minimum-area markers, 4 opens, 1 antenna; route-3: LVS and antennas clean, DRC not run | signoff drc, lvs, antenna |

Closed: the specification and interface, the reference model, the RTL of
every unit at full size (frozen), the self-checking testbench with its
throughput figure and 99.5% line coverage, the constraints of both modes,
and the flow from synthesis to GDS and hand-off views with scan chains,
clock trunk and trees, shift-mode and functional repairs, detailed routing
and a closing ECO stage. CI runs sign-off's lock, design, bench, coverage
and mutant checks, the model's self-checks, the flow through global
placement with its checks, the lockstep simulation of the RTL against the
synthesized netlist, sign-off's early checks, and each own check against
its bad input.

Also built, outside CI: the shift simulation through every chain, the
four-state simulation of the RTL and the netlist, the clock report, and
the flow checks on the final database (`make signoff-checks`), each check
seen to fail on its bad input. On the route-2 database they all pass,
except that the floorplan check leaves the chain order open, since it does
not trace the chains (the shift simulation does).

Run route-3 (flow of commit d5b4b61: wider repair margins before
routing, more antenna rounds, an ECO route that keeps the trunk's wires)
then ran part of sign-off (routing, antenna, electrical, slack, parasitics,
clocks, lvs and placement, not DRC or the function, logic and power
checks). Routing, lvs, parasitics and antenna came out clean, setup and
hold met in both modes at every corner (+0.188 ns and +0.059 ns), and two
flop outputs still drive 350 fF and 311 fF against 300 fF.

Open, as listed in signoff/pending: those two loads, the rtl check, and DRC,
which was clean on route-2 apart from the ECO's stubs but has not run on
route-3; the acquisition rate itself, which is low at 64-QAM and above
(specification section 4.9); and the other items in signoff/pending.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Self-checking top-level testbench |
| model/ | Bit-exact reference model, stimulus, case and weight generators |
| tests/ | Model self-checks; cases/ holds generated test cases and bad inputs for the checks |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | Tcl flow library (lib/) and the block's settings and scripts (ebro_acq/) |
| signoff/ | Sign-off configuration, locked limits and open items |
| doc/ | Specification, interface, design review |
| runs/ | Run table, run records, sign-off figures, layout picture |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6), which
judges the design, and Yosys with read_slang, OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, Python 3.11 with NumPy and pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`, KLayout's Python module (`$PYTHON_EXE`) for the GDS and the
layout picture, and the extraction rules of the IHP platform of the
installed OpenROAD flow scripts (`$FLOW_HOME`), read where they lie. Only
SIGNOFF PASS from `signoff run signoff/ebro_acq.toml` signs the design off.
Its rtl check cannot serve this design (signoff/pending gives the reason),
so `make equiv-sim`, a lockstep simulation of the RTL against the
synthesized netlist, stands in for it until the check does.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command (run by .ci/run): sign-off's lock, design, bench, coverage and mutant checks, the model's self-checks, the flow through global placement with its checks, the lockstep simulation, sign-off's early checks, and each own check against its bad input; about 13 to 18 minutes here |
| `make place` | Synthesis, floorplan, grid, global placement with scan stitching, and detailed placement under build/ebro_acq/ |
| `make cts groute route final` | Clock trunk and trees, global routing with repairs, detailed routing, and the final database with the closing ECO |
| `make gds views` | The GDS, and the netlists, abstract LEF, Liberty, SPEF and SDC of each corner and mode under build/ebro_acq/views/ |
| `make clock-report scan-sim fourstate equiv-sim` | Clock figures against their limits, shift simulation through every chain, four-state simulation, and RTL against the netlist |
| `make signoff` | Everything from the sources to the GDS and views, then `signoff run` in both modes and the project's own checks on the final database; about two hours here |
| `make picture` | The layout picture in runs/ |
| `python3 model/cases.py` | Regenerates the test cases |
