.. ============================================================================
.. 037_partition_route.rst : the partition's unbounded detailed route
.. ============================================================================

=========================================
Run 037: Partition Route to Convergence
=========================================

Run 037 rebuilt the partition from synthesis on a new machine, since the
builds of runs 035 and 036 were lost, and took it through an unbounded
detailed route. The inputs up to global route are those of run 035b, and
the stages repeated its figures exactly on the same thread counts.

.. code-block:: text

   4_1_global: 1576 s
   cts SS: setup worst 7.5 TNS 0.0, hold worst 17.0 ps
   cts FF: setup worst 136.0 TNS 0.0, hold worst 7.5 ps
   [INFO RSZ-0032] Inserted 3451 hold buffers.
   global route: overflow 0, 0 horizontal and 0 vertical at most
   global route before repair SS: setup worst -66.5 TNS -1152.1, hold worst 13.2 ps
   global route SS: setup worst -6.6 TNS -8.3, hold worst 16.1 ps
   global route FF: setup worst 145.9 TNS 0.0, hold worst -2.7 ps

Detailed Route
==============

Detailed route started from the saved global-route database on 10
threads, with nothing else heavy on the machine but the top's trials on
4 threads. The router's count by pass:

.. table:: Router violations by pass (run 037)

   ====  ==========  =========  ===========
   Pass  Violations  Time       Peak memory
   ====  ==========  =========  ===========
   0     30,502      50.7 min   33.8 GB
   1     4,160       61.2 min   38.3 GB
   2     2,508       36.8 min   38.4 GB
   3     85          21.0 min   38.4 GB
   4     3           3.3 min    38.4 GB
   5     3           0.3 min    38.4 GB
   6     0           3.0 min    38.4 GB
   ====  ==========  =========  ===========

The route converged to no violation in seven passes and 2 h 56 min
(10,702 s for the stage).

The first pass left about as many markers as run 032's (29,589), although
the placement density had come down from 0.62 to 0.55, which fits the
reading of run 032's report (record 035): most first-pass markers are
end-of-line keep-outs on M2 inside cells of hard pin access, not crowding.

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0    268      0    253      0     69      0
   EOL                  0      0   1577      0    256      0    146      0     14      0      0
   Metal Spacing      129      0    683      0   1868      0    599      0    130      0     20
   Recheck             22      0   6031      0   3399      0    707      0    129      0     31
   Short                0      1   2245     83    574     27    446     18    120     12    110
   eolKeepOut           0      0   8937      0    787      0    746      0     57      0      6

ECO Repair on the Routed Database
=================================

The routed database, extracted in a session of its own, read:

.. code-block:: text

   routed before repair SS: setup worst -27.3 TNS -64.3, hold worst -10.2 ps
   routed before repair FF: setup worst 156.1 TNS 0.0, hold worst -11.6 ps
   [INFO RSZ-0051] Resized 6 instances: 2 up, 0 up match, 0 down, 4 VT
   [INFO RSZ-0032] Inserted 8 hold buffers.
   eco: 137 cells new, resized or moved; 243 nets routed again

Setup lost 20.7 ps from global route to the extracted route, and the
worst hold paths are scan shifts into ``u_detector``. The repair's own
estimate after its changes read +1.9 ps setup and +5.0 ps hold (its
5 ps margin).

The repair's detailed route took its first pass over the whole die
again. At 40% it stopped on a pin it had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_describer/u_link/g_entry\[10\].stored\[38\]$_DFF_P_/SE does not have access point
   eco: u_describer/u_link/g_entry\[10\].stored\[38\]$_DFF_P_/SE has no access point, net net10796 routed again

The stage's retry destroyed that scan-enable net's wires and started the
route again. Its passes:

.. table:: ECO route by pass (run 037)

   ====  ==========  =========
   Pass  Violations  Time
   ====  ==========  =========
   0     1,826       45 min
   1     1,358       43.8 min
   2     1,345       15.3 min
   ====  ==========  =========

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
   CutSpcTbl            0      0      0      0      2      0      1      0      0
   EOL                  0      2      0      1      0      0      0      0      0
   Metal Spacing      602    586      0      5      0      0      0      0      0
   Short                0     39      1     42      0     12      0      3      7
   eolKeepOut           0     27      0     12      0      0      0      3      0

The route from nothing had left none of these. The 1,188 metal spacing
markers on M1 and M2 did not fall from the second pass to the third, and
M1 carries no signal wire here, so they sit between cell shapes and the
vias that land on them: the legalization had moved 123 routed cells that
the repair did not change, next to wires and vias that stayed. The ECO
stage now locks every cell that the repair neither added nor resized
through its legalization, so that only the 14 new and resized cells move.
The first ECO route was stopped in its fourth pass, since its markers had
stopped falling for a cause that the router does not touch.

The stage was then run again from the same routed database with the
cells locked. Its legalization moved only the cells left free (93 cells,
35.1 um in all, against 82,062 cells and 42.7 um before), and 185 nets
were routed again. Its route stopped on the same pin as before, which
the repair had not touched in either run:

.. code-block:: text

   eco: 93 cells new, resized or moved; 185 nets routed again
       Completing 30% with 452 violations.
   [ERROR DRT-1231] Pin u_describer/u_link/g_entry\[10\].stored\[38\]$_DFF_P_/SE does not have access point

At 30% of its first pass it held 452 markers against 483 in the first
attempt, so locking alone may not remove the markers. The retry had
started the route again when the session's time ran out, and that run was
stopped before its first pass ended. The pin without access recurs on
the routed database, so the next ECO run should look at that flop's scan
enable pin before its route starts. Run 037 ends at its routed database
(``6_route.odb``), with no ECO database.

The ECO stage, its final database and the partition's sign-off were run
from this routed database in the next session (record 041).
