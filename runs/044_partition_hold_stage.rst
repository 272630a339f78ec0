.. ============================================================================
.. 044_partition_hold_stage.rst : hold stage and sign-off of the partition
.. ============================================================================

==========================================
Run 044: Partition Hold Stage and Sign-Off
==========================================

Run 044 took run 041's closed partition database through a new hold
stage, the final stage, the views and the sign-off command. All stages ran
from the Makefile on this machine with the flow's thread counts (8).

Cause of the Last Miss
======================

Run 041's sign-off missed hold by 0.25 ps at FF on one endpoint, a path
that the closing round had read at +4.9 ps or better. A session of its own
on run 041's final database, with FF alone loaded and the closing round's
own parasitics, read the same -0.25 ps as the sign-off did with its
parasitics (the two extractions are the same). The difference is the
closing round's session, which loads SS and FF together: the path is
launched and captured behind clock gates, and with two corners loaded its
clock arrivals at FF come out differently than in a session of one corner,
which is how the sign-off times it.

.. code-block:: text

   probe .../parasitics/FF.spef:      hold worst -0.25 setup worst 157.00
   probe build/stripe/6_3_close.spef: hold worst -0.25 setup worst 157.00

Hold Stage
==========

The new stage ``6_4_hold`` (``hold_swap.tcl``, 06993f6) loads FF alone, as
the sign-off does. For every path under 6 ps it gives one cell on the path a
slower flavour (SLVT to LVT to RVT), choosing the cell with the most setup
slack at SS, read in sessions of their own in both modes
(``timing_probe.tcl``), and only where that slack stays over 40 ps. A swap is
charged three times the hold it must gain against that slack. The stage
then times the result at SS in both modes and at FF in shift mode in
sessions of their own, and stops if any slack is below zero. The ASAP7
flavours of a cell share outline and pins, so nothing is placed or routed
again. The 6 ps target covers the 4 to 6 ps by which flat timing read hold
inside a partition worse than the partition alone on this kit.

.. code-block:: text

   closed FF: setup worst 157.0 TNS 0.0, hold worst -0.3 ps
   hold: 45 endpoints under 6.0 ps at FF in fex_stripe.func.sdc
   hold: 8 cells on their paths have a slower flavour
   hold: pass 1, 45 endpoints under 6.0 ps, 6 swaps, worst hold 2.25 ps
   hold: pass 2, 39 endpoints under 6.0 ps, 1 swaps, worst hold 4.52 ps
   hold: pass 3, 34 endpoints under 6.0 ps, 1 swaps, worst hold 4.89 ps
   hold: pass 4, 33 endpoints under 6.0 ps, 0 swaps, worst hold 4.89 ps
   hold: result func FF: hold worst 4.89 ps
   hold: result func_SS: setup worst 3.54, hold worst 12.40 ps
   hold: result shift_SS: setup worst 769.40, hold worst 32.92 ps
   hold: result shift_FF: setup worst 863.88, hold worst 6.08 ps

The eight swaps: the OR4 and OA211 of the accumulator path (SLVT to LVT,
and the OA211 on to RVT), an XOR2 in the accumulator, and four hold buffers
from LVT to RVT. The stage took 348 s. 33 endpoints stay between 4.89 and
6.0 ps: most are scan inputs fed straight from the previous flop, or paths
whose cells are RVT already, so no swap is left for them; hold buffers
would need a new route. The final stage and the views followed (the LEF,
the three Liberty views and the latency files came out byte-identical to
run 041's, so the top's stamps stand).

Sign-Off
========

``signoff run signoff/fex_stripe.toml -j 6 --record`` on the new final
database (about 70 minutes beside the top's run) passed every check; slack
failed only on its pending row, which had nothing left to hold:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row fex_stripe:slack: remove the row
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   figures: ... setup_slack_ns=0.003536 hold_slack_ns=0.004887 ... power_mw=133.59

The row was removed, and the sign-off ran again in full (run 044b, about
75 minutes on 6 jobs beside the top's detailed route):

.. code-block:: text

   PASS  slack        37 of 37 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS fex_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

On the same final database the project's own checks pass: the shift
simulation through all four chains (16,039 flops), the layout check (53.2%
of the core with the SRAMs, 16.0% SLVT) and the 256x128 check of the
synthesized and final netlists and the final DEF.

.. table:: Partition sign-off before and after the hold stage

   ==================  =========================  ==================
   Item                Run 041 (closed database)  Run 044b
   ==================  =========================  ==================
   Setup, SS           +3.5 ps                    +3.5 ps
   Hold, FF            -0.25 ps (1 endpoint)      +4.89 ps
   Power (estimate)    133.6 mW                   133.6 mW
   Verdict             FAIL (slack)               SIGNOFF PASS
   ==================  =========================  ==================

Still open here: 33 endpoints hold less than the 6 ps that flat timing may
take from them, down to 4.89 ps; flat timing has not yet run on these
views. Power and timing through the SRAMs rest on typical-only views and
are estimates.
