.. ============================================================================
.. 041_partition_signoff.rst : partition ECO rounds and sign-off
.. ============================================================================

===================================
Run 041: Partition ECO and Sign-Off
===================================

Run 041 took run 037's routed partition through its ECO stage, the final
stage and the sign-off command, and then through a closing repair round.
All stages ran from the Makefile on this machine, with the stage thread
counts of the flow (10 for detailed routing, 8 otherwise).

ECO Round
=========

The stage started again from run 037's routed database with the unchanged
cells locked (569d47b). Its repair added 89 cells and resized 4, and the
legalization moved nothing else. The route met the pin without access of
run 037 at 35% of its first pass, destroyed that net's wires, and started
again:

.. table:: ECO route by pass (run 041)

   ====  ==========  =========
   Pass  Violations  Time
   ====  ==========  =========
   0     1,693       40 min
   1     1,318       34.5 min
   2     1,311       10.6 min
   3     459         about 10 min
   4-63  452         under 1 s each
   ====  ==========  =========

The 452 markers stood from the start of the first pass and never moved.
Of them, 352 lie on clock nets (most of them the gated trees' root nets,
which carry the tree's double-spacing rule) against the M1 and M2 supply
rails or between clock nets. Only 50 markers lie within 2 um of a changed
cell, and 305 lie more than 10 um from any. Run 037's first ECO attempt had left the same
602 M1 and 588 M2 spacing markers after its third pass, with every cell
free, so they do not come from the legalization. The sign-off's routing
check, which runs the router's checker afresh with the technology's
rules, finds none of them (below).

.. code-block:: text

   routed SS: setup worst -2.5 TNS -2.5, hold worst 6.3 ps
   routed FF: setup worst 155.3 TNS 0.0, hold worst 3.2 ps
   eco: 452 violations after detailed route
   eco: 0 antenna violations

Sign-Off of the ECO Database
============================

``signoff run signoff/fex_stripe.toml -j 6`` on the final database of
that round (fill and stream added, 6_final) took about 90 minutes beside
the top's run. Every check passed except these:

.. code-block:: text

   FAIL  lvs          fail pending/*: nothing fails under the pending row fex_stripe:lvs
   OPEN  electrical   slew/func/FF: 17 pins over; worst u_buffer/_10414_/B1 0.3273 ns (at most 0.32)
                      slew/func/SS: 2 pins over; worst u_describer/u_store/_15039_/A2 0.3244 ns
   OPEN  slack        setup/func/SS: -0.002483 ns, u_describer/u_fetch/load_points[5] to
                      u_describer/u_store/bend[83]; 1 of 33557 endpoints miss
   OPEN  clocks       slew/func/TT: 70.91 ps (at most 60), u_generator/prefix1[6]/CLK; 9 of 16039 pins over
   FAIL  routing      fail pending/*: nothing fails under the pending row fex_stripe:routing

The routing and LVS checks passed in full, and fail only on their
pending rows, which the next sign-off run no longer has. Hold passed at
both corners in both modes, and so did power (134 mW, an estimate on
typical SRAM views) and IR (3.01 mV, 0.43% on VDD).

The nine clock pins over the limit hang on one leaf of the generator's
prefix clock. Its BUFx12 stands at (48, 112) um, while its ten loads lie
37 um below it and spread over 55 um in x, with 16.7 fF of wire. The
slew misses are the ends of long nets in the generator and the store.

Closing Round
=============

A new stage (``6_3_close``, ``eco_close.tcl``) runs on the ECO database
before the final stage. It reads the clock leaves over 60 ps at the
typical corner from a session of its own, gives each such leaf buffer a
copy that takes the loads on one side, each placed at its loads' centre,
then runs ``repair_design`` with a 5% slew margin, setup repair with a
2 ps margin and hold repair, and routes the changed nets as the ECO stage
does. Its repair split the one leaf, added 3 buffers for slew, and
changed 21 cells and 46 nets in all.

.. code-block:: text

   clock slew at TT: worst 70.9 ps, 1 leaves over 60.0 ps
   eco: clock leaf clknet_2_1_0_u_generator\/prefix_clk split (9 pins, up to 70.9 ps at TT)
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0051] Resized 3 instances: 2 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 13 hold buffers.
   eco: 21 cells new, resized or moved; 46 nets routed again
   eco: 227 violations after detailed route
   closed SS: setup worst 3.5 TNS 0.0, hold worst 12.4 ps
   closed FF: setup worst 155.9 TNS 0.0, hold worst 4.9 ps

The route met the same pin without access at 40% of its first pass, 18 um
from the nearest changed cell, and lost 28 minutes to the retry. Its
passes then read 929, 597, 594 and 235, and 227 markers stood from the
fourth pass to the last, 164 of them on clock nets. The stage took
2 h 35 min, 10 minutes of it paused for memory beside the sign-off run.
Its own report after extraction shows no slew, capacitance or fanout
miss.

The final stage read the ECO database rather than the closing round's at
first, and was pointed at the new stage before its sign-off run.

The pin without access recurs in every round on this database, so the
next round should find pins without access points before its route
(the router's pin access alone takes about a minute here) and destroy
their nets' wires up front.

On the closing round's final database (6_final) and its views, the
project's own checks were run: the shift simulation through all four
chains (16,039 flops) passes, the layout check passes every item (53.2%
of the core with the SRAMs, 16.0% SLVT), and no netlist or DEF of the
partition holds a 256x128 instance. The views were written one corner a
session. The sign-off run on this database was started at the end of the
session.

Sign-Off of the Closed Database
===============================

``signoff run signoff/fex_stripe.toml -j 8 --record`` ran in full on the
closing round's final database (about 60 minutes beside the top's run),
and its figures are in ``runs/signoff.csv``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   FAIL  electrical   fail pending/*: nothing fails under the pending row fex_stripe:electrical
   OPEN  slack        fail hold/func/FF: -0.000252 ns (at least 0), u_describer/u_accumulator/ring_abs_x[0][9]
                      to u_describer/u_link/g_entry[9].stored[48]; 1 of 33555 endpoints miss
   FAIL  clocks       fail pending/*: nothing fails under the pending row fex_stripe:clocks
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL fex_stripe (not signed off): 25 passed; failed: clocks, electrical; open: slack

The closing round cleared clock slew and the slew limit, whose pending
rows are now removed, and setup reads +3.5 ps. One hold path misses by
0.25 ps at FF, in both modes: it launches in the accumulator and is
captured in the link store, each behind its own clock gate, with the
capture clock 87 ps later than the launch clock and 93 ps of data path.
The stage's own timing read every FF hold path at +4.9 ps or better, so
the sign-off reads this path about 5 ps worse than the stage does, and a
5 ps hold margin in the stage does not cover it. Every other check passes,
power (133.6 mW) and IR (0.43%) included.

.. table:: Partition sign-off before and after the closing round (run 041)

   =====================  ====================  ====================
   Item                   ECO database          Closed database
   =====================  ====================  ====================
   Setup, SS              -2.5 ps (1 endpoint)  +3.5 ps
   Hold, FF               +0.5 ps               -0.25 ps (1 endpoint)
   Clock slew, TT         70.9 ps (9 pins)      within 60 ps
   Slew limit             327.3 ps (17 pins)    within 320 ps
   Routing, LVS, DRC      pass                  pass
   =====================  ====================  ====================
