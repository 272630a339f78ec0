.. ============================================================================
.. 054_dealer_config.rst : dealer configuration at the port, both levels again
.. ============================================================================

==========================================================
Run 054: Group Configuration at the Port, Layout Restarted
==========================================================

Cause
=====

The specification (section 3, Pixel Stream and Stripes) gives a group the
configuration that is active at its ``pix_tuser`` beat, and the interface
description (section 4, row "Configuration capture and group start") fixes
that beat's cycle as its transfer at the port. The pixel dealer took THRESH
and HEIGHT from the captured vector only when it sent the ``pix_tuser`` beat
to partition 0. When partition 0's queue hold stops its word steps at the
end of a group's last row, partition 0 has no credit, the next group's
``pix_tuser`` beat waits at the intake head after the port has taken it,
and a capture made during that wait was applied to the group. HEIGHT took
the same path.

The bench's new run ``config_hold`` shows it. Group A ends in 22 size-15
keypoints in stripe 0 on row H-32 (H = 100), which fill partition 0's queue.
Group B carries rungs of eight contrasts in every stripe, 7 kept per stripe
at THRESH 300 and 4 at THRESH 1000. The bench writes THRESH 1000 so that
byte 0 reaches ``ring_in`` in the first ring cycle after group B's
``pix_tuser`` transfer, and group C follows on THRESH 1000. Before the mend:

.. code-block:: text

   start write: group 1 pix_tuser taken at cycle 26839, pix_tready low for 144 cycles from cycle 26843, THRESH 03e8 first byte at cycle 26847
   BENCH FAIL descriptor 0 of stripe 1 segment 0 header: expected x 64 y 40 stripe 1 size 15 lap 1 resp 431 group 1, got x 136 y 40 stripe 1 size 15 lap 1 resp 1243 group 1 (at 45662000)
   descriptors 54, mismatching 32, pixel beats 38400, cycles 129543
   BENCH FAIL 36 errors

Of the first columns 31 to 46 of the keypoint row, only 31, 33, 35, 38, 40,
42 and 44 stop the intake while it holds the beat (136 to 144 cycles); the
others stop it for 8 to 12 cycles, after the beat has been dealt. The case
uses 35, and its checks also fail when the stop is short or when byte 0 is
taken outside the stop.

Fix
===

The pin stage keeps the captured vector beside each beat, and a gated
register loads it when the pin stage holds a ``pix_tuser`` beat, so it holds
the vector as it stood before the transfer. The dealer sends that copy with
the beat and makes it the active copy for the other partitions' first beats.
One copy serves, since a group row of 128 beats keeps a second ``pix_tuser``
beat out of the pin stage and the intake while the first waits there. The
change costs 54 flops and one clock gate in ``fex_top``.

.. table:: Bench and early checks on the mended RTL

   ===========================  =====================  ======================
   Check                        Before                 After
   ===========================  =====================  ======================
   ``config_hold``              fails, 32 of 54        passes, 66 of 66
                                descriptors wrong      descriptors equal
   other eleven runs            pass                   pass
   top mutants                  27 of 30, 20 of 20     27 of 30, 20 of 20
   partition mutants            29 of 30, 16 of 20     29 of 30, 16 of 20
   coverage                     pass                   pass, both levels
   four-state run               pass                   pass
   early sign-off, top netlist  pass                   pass (sdc 23 of 23)
   ===========================  =====================  ======================

The mutant survivors are those of records 022 and 047 (top 0, 3 and 21,
partition 4, 91, 98, 101 and 105). The configuration sweep of ``config``
now finds the capture boundary 6 to 7 ``clk`` cycles after the ring edge
that takes the write's last byte. Its start offset was set for the earlier
dealer, so it closes in only after six of its seven groups (100 us of
simulated time against 52 us). The bench is now at the sign-off command's
limit of twelve runs.

Partition
=========

The build folder was lost with the machine again. The partition was built
from synthesis a fourth time on ``make THREADS=8`` and repeated run 052
stage by stage: 3_pdn and 6_1_global byte-identical (a70ee766..., b57d9aad...),
detailed route 30,502, 4,160, 2,508, 85, 3, 3, 0 violations, the ECO round
93 cells and 452 markers, the closing round one leaf split (70.9 ps) and
the hold stage +4.89 ps at FF and +3.54 ps setup at SS.

.. table:: Partition stage times (run 054)

   ==========  ========  ==========  ========
   Stage       Time      Stage       Time
   ==========  ========  ==========  ========
   4_1_global  784 s     6_route     4,188 s
   5_cts       166 s     6_2_eco     3,368 s
   6_1_global  417 s     6_3_close   3,188 s
   6_4_hold    216 s     views       355 s
   ==========  ========  ==========  ========

From synthesis to the last view took 3 h 40 min.

The partition's sign-off (run 054b) ran its bench, gate-level runs and
mutants with the twelve runs:

.. code-block:: text

   SIGNOFF PASS fex_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       19 figures were written to runs/signoff.csv, not compared

The recorded figures left ``runs/signoff.csv`` unchanged. The shift
simulation through its four chains (16,039 scan flops) and the 256x128
check on both synthesized netlists and the partition's final netlist and
DEF pass.

Top
===

The top was synthesized again on the mended RTL (29,061 cells, against
28,834 in run 033) and run from synthesis on the partition's new views. It
reached global route in 26 minutes.

.. code-block:: text

   global route: layer assignment by wire resistance
   global route before repair SS: setup worst -22.7 TNS -154.2, hold worst 24.9 ps
   global route before repair FF: setup worst 115.6 TNS 0.0, hold worst 2.0 ps
   repair: 75 cells added in 62 s
   global route SS: setup worst 5.2 TNS 0.0, hold worst 29.3 ps
   global route FF: setup worst 129.6 TNS 0.0, hold worst 10.0 ps

.. table:: Top at global route, run 053 and run 054

   ======================  ==================  ==================
   Figure                  Run 053             Run 054
   ======================  ==================  ==================
   setup at SS, repaired   +3.9 ps             +5.2 ps
   hold at FF, repaired    +10.1 ps            +10.0 ps
   cells added by repair   102                 75
   overflow                0                   0
   ======================  ==================  ==================

Not run
=======

The top's detailed route started at once on 10 threads. Its first pass
left 19,273 violations in 28 minutes and its second 4,240 in 43 (run 053:
21,066 and 4,359). Its closing round,
hold stage, views, flat timing and the top's sign-off have not run, so no
final top database exists on either RTL.
