.. ============================================================================
.. README.rst    Run table of the Ebro-ACQ implementation
.. ============================================================================

==========
Runs
==========

Each row below is one run of the flow that decided something. Slack is
clk_core's at the slow corner (1.08 V, 125 C) with 5% derates, the
specification's uncertainty and ideal clocks, in ns. Area is the standard
cells' without the macros. A dash means that the stage was not reached, so
the figure does not exist yet. The record named in the last column gives the
tool's lines, the diagnosis and the fix.

=======  ============  ==========  =======  ========  =====  ========  ===  =========  ========================
Run      Commit        Stage       WNS      TNS       Hold   Overflow  DRC  Area mm2   Record
=======  ============  ==========  =======  ========  =====  ========  ===  =========  ========================
place-1  none (1)      5_place     -2.65    -2,282    -      -         -    0.957      placement_timing.rst
place-2  332dc2f       5_place     +0.02    0         -      -         -    0.957      placement_timing.rst
place-3  25f35c3       5_place     -0.10    -0.149    -      -         -    0.969      spec section 9.6
cts-1    92667ed       6_cts       -0.19    -0.36     -      -         -    1.031      spec section 10.7
cts-1    92667ed       7_groute    -0.73    -137.2    -      0         -    .          spec section 10.7
gr-2     d48f1fb       7_groute    -0.65    -1.93     met    0         -    1.036      spec section 10.8
route-1  24aa247       9_final     +0.16    0         -0.50  0         6    1.039      routing.rst
route-2  d7177ba       9_final     +0.15    0         met    0         7    1.042      routing.rst
route-3  d5b4b61       9_final     +0.19    0         met    0         .    1.047      routing.rst
route-4  e1857e0       7_groute    -0.02    -11.6     -0.14  0         -    .          closure.rst
close-1  75e091e       7_groute    -0.26    -3.49     met    0         -    .          closure.rst
close-2  447744e (2)   9_final     +0.38    0         met    0         0    1.122      closure.rst
close-3  f1b3252       9_final     met      0         met    0         .    .          closure.rst
close-4  a4247d2       9_final     met      0         met    0         .    .          closure.rst
close-5  e09a649       9_final     +0.40    0         met    0         0    1.123      closure.rst
close-6  da43f4e       9_final     +0.42    0         met    0         0    1.123      closure.rst
base-1   22fe5e4       8_route     -0.18    -2.73     met    0         0    .          release_1.2.rst
spare-1  2f48166       7_groute    -0.29    -7.76     met    0         -    .          release_1.2.rst
eco-1    a0c4ae9       9_final     .        .         .      0         .    .          release_1.2.rst
eco-2    a0c4ae9 (3)   9_final     -        -         -      -         -    -          release_1.2.rst
close-7  a0c4ae9       9_final     +0.24    0         -0.06  0         -    .          release_1.2.rst
close-8  c4dd789 (4)   9_final     +0.57    0         met    0         0    1.140      release_1.2.rst
eco-3    c368ab1 (5)   9_final     met      0         met    0         .    .          release_1.2.rst
rel-12   2d7f1e3       9_final     +0.57    0         met    0         0    1.140      release_1.2.rst
rel-13   84cb8ca       9_final     +0.57    0         met    0         0    1.140      release_1.2.rst
rel-14   bef67e0 (6)   9_final     +0.52    0         met    0         0    1.140      release_1.3.rst
rel-15   bf8e156 (7)   9_final     +0.52    0         met    0         0    1.140      release_1.3.rst
fill-1   b9ccf8a (8)   10_fill     +0.52    0         met    0         0    1.140      release_1.4.rst
rel-16   b9ccf8a (9)   10_fill     +0.52    0         met    0         0    1.140      release_1.4.rst
fx-7     fc611cd       6_cts       -0.24    -0.42     -      -         -    .          release_2.0.rst
fx-9     fc611cd       10_fill     +0.35    0         met    0         0    1.130      release_2.0.rst
fx-10    844df43 (10)  10_fill     +0.34    0         met    0         0    1.130      release_2.0.rst
fx-11    91f28b2       10_fill     .        .         .      0         0    .          release_2.0.rst
fx-12    c1656a4 (11)  10_fill     +0.34    0         met    0         0    1.130      release_2.0.rst
fx-13    c1656a4 (11)  9_final     .        .         .      0         .    .          release_2.0.rst
fx-14    7bcd70f (11)  10_fill     +0.34    0         met    0         0    1.130      release_2.0.rst
=======  ============  ==========  =======  ========  =====  ========  ===  =========  ========================

(1) place-1 ran on the RTL of the first integration before it was
committed, with the flow settings that the placement record lists as before.

(3) eco-2 ran the final stage of commit a0c4ae9 with the trunk held as
special wires through each detailed route, a change to the ECO script that
was not committed (release_1.2.rst, section 1). It stopped in its first
detailed route.

(4) close-8 ran ``make signoff`` at commit c4dd789 in close-7's build
folder. Commit c4dd789 changes only the final stage's ECO script, so make
kept close-7's stages up to detailed routing, built from an empty folder at
a0c4ae9, and ran the final stage and everything after it. close-7's row
gives the final stage's figures before its ECO; it was stopped in the
final stage's second open-net round.

(5) eco-3 ran the final stage of commit c368ab1, which routes the clock
trunk afresh in every ECO round, on close-7's routed database; the final
stage's own timing report shows no failing endpoint. It ran no sign-off.

(6) rel-14 ran ``make signoff`` at commit bef67e0 in a fresh clone with an
empty build folder, in one piece. Sign-off passed and every own check
passed, but make exited 2 because the bad input of the stricter antenna
deck could not be made on its database (release_1.3.rst, section 2).

(7) rel-15 is the closing run of release 1.3: ``make signoff`` at commit
bf8e156 in a fresh clone with an empty build folder, in one piece, with
``make antenna-strict`` and its bad input inside it. It gave SIGNOFF PASS,
every own check passed and make exited 0 (release_1.3.rst, section 7).
runs/signoff.csv, which it wrote through ``signoff run --record``, and
runs/layout.png are equal to rel-14's and are now rel-15's.

(8) fill-1 ran the fill stage and stream of commit b9ccf8a on rel-15's
final database (``make fill gds``, which kept rel-15's stages by their
keys) and then ``signoff run signoff/ebro_acq.toml`` from the project's
folder on the filled database and stream. It gave SIGNOFF PASS with 30
checks; the DRC column counts the kit's rules with its extra rules
(release_1.4.rst, section 4).

(9) rel-16 is the closing run of release 1.4: ``make signoff`` at commit
b9ccf8a in a fresh clone with an empty build folder, in one piece, with
the fill, the density variant and the fill estimate inside it. It gave
SIGNOFF PASS, every own check passed and make exited 0
(release_1.4.rst, section 6). runs/signoff.csv, which it wrote through
``signoff run --record``, and runs/layout.png are rel-16's, byte-equal
to rel-15's.

(10) fx-10 ran ``make signoff`` in a clone of 844df43 on the build folder
of runs fx-7 and fx-9, so that make rebuilt from the final stage on. The
clone took the scripts of two project checks from af61006 before they
ran. Sign-off gave SIGNOFF PASS; the stricter antenna reading and the fill
estimate missed, so make did not exit 0. fx-11 ran the final stage of
91f28b2 on the same folder and was stopped after sign-off's electrical
check had failed (release_2.0.rst, section 3.5).

(11) fx-12 ran ``make signoff`` in a clone of c1656a4 on fx-10's build
folder, so that make rebuilt from the final stage on. It gave SIGNOFF
PASS, every own check passed, and make exited 0 after 8,243 s
(runs/fx-12.txt). fx-13 ran ``make final`` at c1656a4 in a fresh clone with
an empty build folder, at the same eight threads; its synthesis netlist,
routed and final extractions and final netlist equal fx-12's but for the
SPEF date line, so a fresh clone builds fx-12's final database
(release_2.0.rst, section 3.6). fx-14 then ran ``make signoff`` in
fx-13's clone, pulled to 7bcd70f (whose flow files are c1656a4's), so that
make kept fx-13's stages and built from the fill on: SIGNOFF PASS with the
same figures as fx-12, every own check passed, and make exited 0 after
4,878 s. fx-13 and fx-14 together are the fresh-clone build, in two make
invocations rather than one.

(2) close-2 is the closing run on the second frozen RTL, in one build
folder. make built synthesis to the grid at commit 75e091e, placement at
14316e7, the tree to detailed routing at abe469c, and the final stage and
GDS at 45fb57d, and ``make signoff`` ran at 447744e, whose stage inputs are
those of 45fb57d. It was therefore not one ``make signoff`` from an empty
folder.

close-3 and close-4 each ran ``make signoff`` in a fresh clone with an
empty build folder. Sign-off was stopped in both, at its antenna check
(close-3) and at its parasitics and clocks checks (close-4), so their
setup and hold are the final stage's own figures, DRC did not run, and
their other checks are in closure.rst, section 7.

close-5 ran ``make signoff`` at commit e09a649 in a fresh clone with an
empty build folder, in one piece; sign-off failed its electrical check on
one pin. close-6 is the closing run: ``make signoff`` at commit da43f4e in
a fresh clone with an empty build folder, in one piece, which gave SIGNOFF
PASS and wrote runs/signoff.csv and runs/layout.png.

Hold is repaired from gr-2 on, at both corners. A dot marks a figure that
the run did not report. The route rows give the sign-off command's figures
on extracted parasitics, over both modes and all three corners, and the
kit's DRC markers in the GDS. The hold miss of route-1 lies in shift mode.
Route-3 ran part of sign-off only, without DRC, so its DRC column holds a
dot.
route-4 ran the first frozen RTL to global route only, with the Metal5
estimate and hold repair of closure.rst, and close-1 ran the second frozen
RTL to global route, where the capture banks' read path missed setup.
base-1 routed the flow of release 1.1 from an empty folder, for the study
of the trunk nets that the closing ECO opens, and eco-1 and eco-2 ran the
final stage on its routed database. Their WNS and hold are those of the
stage before extraction; eco-1 was stopped after its repair round, whose
extraction was checked for open nets. spare-1 took the flow with the spare
cells (commit 2f48166) to global routing.
rel-12 built release 1.2's implementation with ``make signoff`` at commit
2d7f1e3 in a fresh clone with an empty build folder, in one piece, and gave
SIGNOFF PASS; its make exited with an error only because one mutant proof
ended at its time-out (release_1.2.rst, section 7). rel-13 is the closing
run of release 1.2: ``make signoff`` at commit 84cb8ca in a fresh clone
with an empty build folder, in one piece, which rebuilt rel-12's databases
byte for byte, gave SIGNOFF PASS and exited 0 (release_1.2.rst, section
12). runs/signoff.csv holds the main figures of rel-13, written by ``make
signoff`` through ``signoff run signoff/ebro_acq.toml --record`` (equal to
rel-12's), and runs/layout.png is rel-13's final database.

place-3 is place-2 with the scan chains stitched after global placement.
cts-1 builds the clock trunk and trees and routes globally on the database
of place-3. The eight runs that shaped the clock scripts are recorded in
section 10.5 of the specification, with their causes and fixes.
