.. ============================================================================
.. release_1.2.rst    Runs of release 1.2 and their findings
.. ============================================================================

=====================
Release 1.2 runs
=====================

Release 1.2 adds spare cells, a derived power grid and an abstract whose
pins the chip can reach to the block of release 1.1, with the RTL frozen at
commit 26414d8. The runs below decided its flow. Each section gives the
tool's lines, the cause found, the fix and the figures before and after.

1 Trunk nets opened by the closing ECO
======================================

In every closing run of release 1.1 the final stage's open-net round found
two to four trunk nets open after the closing ECO and routed them again.
Run base-1 is ``make route`` at commit 22fe5e4 (the flow of release 1.1)
from an empty build folder. Its routed database has 15 trunk nets and no
net of two or more pins without wires, so the routing stage and its
antenna rounds open nothing.

Run eco-1 is the final stage of commit a0c4ae9 on base-1's routed
database. That commit copies each trunk net's wires before every
incremental global route of the ECO and puts them back where the route
dropped them, because the global router destroys the wires of every net
that it marks dirty. The ECO's log shows that this never happened here:

.. code-block:: text

   eco: repair, 64 nets routed again
   eco: repair, global route, 0 trunk nets given back their wires:
   eco: repair, 0 nets without wires after the detailed route:

The extraction of the ECO's repair round still found the same two nets
open as in run close-6:

.. code-block:: text

   FAIL   spef_opens: 72376 nets, 2 open
   clock_trunk_spine_1_out 7 clock_trunk_classifier_0:A clock_trunk_capture_0:A ...
   clock_trunk_sync_0_out 2 clock_trunk_sync_1:A

The wires of both nets were compared before and after the ECO. The
detailed router had ripped up the spine's Metal5 run along the north strip
(x 377 to 714 um, y 1,445 um) and a 497 um Metal4 piece of the sync branch
near x 715 um, and had routed them again on Metal2 and Metal3, where the
trunk's rule gives no width, without joining the new pieces to the rest of
each net. The router's first pass over the ECO reported 207 violations, 42
of them Metal4 and Metal5 spacing, and it rips up every net in a region
that holds one, the trunk's wide wires included. The cause is the detailed router's own rip-up of trunk segments in a
repaired region, not wires that the global router dropped. The copy and
restore of commit a0c4ae9 therefore does not prevent it, and it stays in
the flow only as a guard and for its log lines.

Run eco-2 repeated eco-1 with each unchanged trunk net held out of the
router: before each detailed route of the ECO its wires were written as
special wires of the net, its guides were set aside and the net was made
special, so that the router would take the trunk as fixed metal, and after
the route the net's own wires and guides were put back. The copy and its
return were seen to give the same wires, shape for shape, on base-1's
routed database. The detailed route itself ran through its iterations and
then stopped while writing its result back:

.. code-block:: text

   eco: 15 trunk nets held as special wires
   [ERROR DRT-0300] Preferred access point is not found
   Error: final.tcl, 55 DRT-0300

The router keeps no pin access for the pins of special nets in a session
that made them special after reading the database, so this way of holding
the trunk does not serve. Holding the trunk in a scratch session read from
the DEF, with the rerouted nets' wiring spliced back into the database, was
not tried. The trunk nets that the ECO opens are therefore still routed
again by the final stage's open-net round, which the extraction of every
closing run checks, and the flaw stays open (README, open items).
