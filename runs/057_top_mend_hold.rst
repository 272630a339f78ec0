.. ============================================================================
.. 057_top_mend_hold.rst : the top's mending stage and hold stage to GDS
.. ============================================================================

=====================================================
Run 057: Top Mending Stage, Hold Stage and Final GDS
=====================================================

Run 057 went on from run 055's closed top database (``6_3_close.odb``) on
``make THREADS=8``. The build folder survived, so no earlier stage ran
again; the partition's hold stage ran three times for edits of
``hold_swap.tcl`` (248 to 262 s each) and its later stages did not, so its
database came out unchanged each time.

Trials (run 057b)
=================

All on 4 threads in a scratch folder, with the 125 nets that the router's
check names in the box, routed to pass 0 only.

.. code-block:: text

   trial  scratch session started from       result
   r5     the closed database (read_db)      routed, then "double free or corruption (!prev)", signal 6
   r6     -                                  write_def of the closed database (98 MB); the 125 nets' own
                                             routing cut out as a patch DEF, their wires destroyed, the patch
                                             read back with read_def -floorplan_initialize: 125 of 125 nets
                                             have wires of their old length
   r7     a DEF of the closed database       routed (3,122 markers after pass 0), DEF written, no crash
   r8     -                                  r7's DEF spliced into the closed database by the stage's code:
                                             the check after the splice, in the same session, gave a report
                                             identical to the one before (229 markers); the same check in a
                                             new session on the written database gave 3,068; setup at SS
                                             -10.0 ps, two swaps to LVT took it to +4.6 ps
   r9     as r7, all 10,473 nets, 6 threads, pass 0 in 6 min (7,990 markers) against 17 min
          the nets' non-default rules cleared (10,430) with the rules kept (run 057a); stopped in pass 1

Trial r5 repeats the abort that ended run 056's fourth trial, so the
scratch session now starts from a DEF that the stage writes (commit
3ec65d5). Trial r8 shows that the router keeps its view of the design
from the first check in a session, so both of the stage's box checks now
run in a session of their own (``mend_check.tcl``, commit 134deb8).

Run 057a: Stage with the Clock Rules Kept (Stopped)
====================================================

The stage as of commit 3ec65d5 routed the 10,473 nets with their
non-default rules; 130 of them are clock nets (the 64 row clocks of
``u_normalizer`` and their tree) with the tree's double-spacing rule.

.. code-block:: text

   pass     0      1     2     3    4    5    6    7    8   9
   markers  10430  3129  2635  738  421  221  115  97   88  (stopped)
   minutes  17     25    25    21   16   13   11   13   44  over 23

Pass 8 took 44 minutes on one thread (CPU 46 min), and pass 9 had stood
at 20% for 20 minutes when the run was stopped. Trial r9 routed pass 0 in
6 minutes without the rules, so the stage now clears them on the rerouted
nets, in the scratch session and in the database (commit 134deb8).

Run 057: the Stage to GDS
=========================

Mending stage (commit ab5c520), 1,255 s:

.. code-block:: text

   mend: 229 router check markers in mend_box before
   mend: 10348 more nets with all their pins in mend_box
   mend_route: 130 non-default rules cleared
   mend_route: 5608 nets held in the box with 128875 shapes, every other net set aside
   router markers by pass: 7990 2029 1725 262 46 3 3 6 0   (16 min 23 s)
   mend: 491 router check markers in mend_box after
   mended SS: setup worst -6.9 TNS -9.5, hold worst 22.0 ps
   mend: 3 swaps   (NAND2x1 RVT to LVT on read_row[10], [27], [29])
   swapped SS: setup worst 3.9 TNS 0.0, hold worst 22.0 ps

The scratch route ended at zero markers in pass 8, but the check on the
spliced database found 491, none of them shorts: 281 corner spacing, 161
end-of-line keep-out, 21 end-of-line spacing, 21 metal spacing and 7
minimum width, on M2 to M5. 372 of them pair a rerouted net with a net
that was held, whose small patch rectangles the scratch session does not
hold; 119 lie between rerouted nets alone, which the scratch route's own
check did not report. The router's check is stricter than the sign-off's
routing check (229 against 63 on run 055's database); the sign-off
decides (below).

Hold stage, first attempts: -2.57 ps at FF on
``u_normalizer/g_row[17].value[21]`` (launched by ``entry_data[21]``),
-1.81 and -0.42 ps on two more row registers, with only RVT cells between
launch and capture. Their clocks come through row clock nets that the
mending stage routed again; on run 055's database the worst hold at FF
was +2.04 ps, at the dealer's pixel inputs. The stage found no cell to
swap and stopped. With ``HOLD_LAUNCH=1`` at
the top (commits 3564680, 4d889bd and 4259764) the launching register is
a candidate too:

.. code-block:: text

   hold: 30 endpoints under 6.0 ps at FF in fex_top.func.sdc
   hold: 28 cells on their paths have a slower flavour
   hold: pass 1, 30 endpoints under 6.0 ps, 15 swaps, worst hold 2.04 ps
   hold: result func FF: hold worst 2.04 ps
   hold: result func_SS: setup worst 3.93, hold worst 25.00 ps
   hold: result shift_SS: setup worst 780.64, hold worst 25.00 ps
   hold: result shift_FF: setup worst 879.39, hold worst 6.33 ps

The 15 swaps are scan flops of ``u_normalizer`` from LVT to RVT. The
final stage placed 328,409 fillers and streamed the GDS.

The project's own checks on the final database
==============================================

.. code-block:: text

   make check-layout       top: FAIL utilization -5.6% of the free core area (6196 of -111276 um2)
                           top: FAIL macro_overlap {u_stripe0 outside the core} ... {u_stripe3 ...}
   make check-no-256x128   PASS, 6 of 6 files
   make scan-shift-top     SCAN PASS: 71,424 scan flops on 18 chains (clk 70,756, ring_clk 668)
   make flat-timing        flat SS: setup worst -1.4 ps (TNS -2.9), hold worst 12.4 ps
                           flat FF: setup worst 133.5 ps (TNS 0.0), hold worst 2.3 ps

The layout check's failures come from the block's core area: the final
database records it as (1.08, 205.2) to (1047.8, 301.3) um, where the
closed database had (1.08, 1.08) to (1047.8, 301.3). ``read_def
-floorplan_initialize`` of the patch set it; a test on the closed
database showed rows, tracks, pins, instances and nets unchanged by that
read and ``setCoreArea`` putting the old area back. The stage now does so
and stops if the area differs (commit 135dd7f), so the top's stages from
the mending stage on must run again.

Flat timing misses setup at SS on three paths from ``pix_tdata`` inputs
(26 among them) into ``u_dealer/pin_data``: the input delay counts from
``u_stripe2``'s register nearest the mean arrival in the flat netlist,
and each path holds three hold buffers and an input buffer (-1.4, -0.8
and -0.7 ps).

Run 057c: the Top's Sign-off
============================

``signoff run signoff/fex_top.toml -j 12 --record`` on run 057's final
database (with its wrong core area), 4,162 s:

.. code-block:: text

   SIGNOFF FAIL fex_top (not signed off): 24 passed; failed: ir, lvs, slack;
     open: routing, drc; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL slack  36 of 37: nothing fails under the pending row fex_top:slack: remove the row
   FAIL lvs     7 of 8:  nothing fails under the pending row fex_top:lvs: remove the row
   FAIL ir      2 of 3:  nothing fails under the pending row fex_top:ir: remove the row
   OPEN routing 5 of 16: Corner Spacing M2 76, M3 151, M4 42, M5 4; Lef58EolKeepOut
                M3 3, M4 54, M5 33; Lef58SpacingEndOfLine M3 1, M4 11, M5 3;
                Metal Spacing M4 1 (379, no short)
   OPEN drc     3 of 7: M2.S.6 61, M3.S.6 151, M4.S.2 22, M5.S.2 6 on the 651 of
                3,255 windows drawn; 1,193,655 markers in 19 rules that stock
                blocks break too, not judged

   timing    func SS setup +3.9 ps, TT +103.9, FF +151.4; hold SS +25.0, TT +13.4, FF +6.0 ps
             shift SS setup +780.6 ps; hold as in func
   ir        VDD 0.93% (6.49 mV), VSS 1.28% (8.95 mV), static, ideal supplies on the M9 pins

The pending rows for slack, lvs and ir are removed. The figures that the
run wrote to ``runs/signoff.csv`` include core_area_um2 = 1.0061e+05, read
from the wrong core area; the die is 3.1719e+05 um2.

Every routing marker lies in x 760 to 860 um and y 228 to 276 um and is
between a net that the mending stage routed again and one that it held.
For 167 of the 379, the held net has a patch rectangle within 0.1 um of
the marker in the DEF that the scratch session started from; the session
holds the held nets' segments and vias but not those rectangles. The DRC
markers are the same corners and line ends. The scratch route's own check
ended at zero markers.
