.. ============================================================================
.. 048_partition_rebuild.rst : partition rebuilt from synthesis
.. ============================================================================

================================
Run 048: Partition Rebuild
================================

The build folder was lost with the machine, so run 048 rebuilt the
partition from synthesis with ``make THREADS=8 route-stripe
abstract-stripe`` on the committed flow (10 threads for detailed routing
and the ECO rounds, as fixed in the flow). The RTL differs from run 044's
only by the describer's lane-count check, and both levels' synthesized
netlists are byte-identical with and without it.

Every stage gave the figures of the runs that made the signed-off database:

.. table:: Stage figures against the earlier runs

   ==================  ======================================  ==========  ========
   Stage               Figure                                  Earlier     Run 048
   ==================  ======================================  ==========  ========
   5_cts               setup after the tree, hold buffers      +7.5 ps,    +7.5 ps,
                                                               3,451       3,451
   6_1_global          setup and FF hold after repair          -6.6 ps,    -6.6 ps,
                                                               -2.7 ps     -2.7 ps
   6_route             violations by pass                      30,502      30,502
                                                               4,160       4,160
                                                               2,508       2,508
                                                               85 3 3 0    85 3 3 0
   6_2_eco             routed setup SS, hold FF; markers       -2.5 ps,    -2.5 ps,
                                                               3.2 ps;     3.2 ps;
                                                               452         452
   6_3_close           setup SS, hold FF; markers              +3.5 ps,    +3.5 ps,
                                                               4.9 ps;     4.9 ps;
                                                               227         227
   6_4_hold            FF hold, SS setup                       4.89 ps,    4.89 ps,
                                                               3.54 ps     3.54 ps
   ==================  ======================================  ==========  ========

The earlier figures come from runs 037 (to detailed route), 041 (ECO and
closing rounds) and 044 (hold stage).

.. table:: Stage times on this machine

   ==========  ========  ==========  ========
   Stage       Time      Stage       Time
   ==========  ========  ==========  ========
   synthesis   about     6_route     70 min
               3 min
   3_pdn       87 s      6_2_eco     51 min
   4_1_global  706 s     6_3_close   53 min
   5_cts       162 s     6_4_hold    229 s
   6_1_global  418 s     views       5 min
   ==========  ========  ==========  ========

Detailed routing took 70 minutes against 2 h 56 min on the earlier
machine, and the whole partition about 3 h 30 min. Global placement took
690 s on its four threads, and 690 s again in a trial with eight beside it, so CI
gains nothing from more threads there. Both ECO rounds met the scan-enable
pin without access (DRT-1231) of the earlier runs, each at the same point,
and their retries cost about 7 minutes each.

Sign-Off (Run 048b)
===================

``signoff run signoff/fex_stripe.toml -j 6 --record`` on the rebuilt final
database, with the bench of run 049, took 38 minutes beside the top's
stages and detailed route:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS fex_stripe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 19 recorded figures equal those of run 044b in ``runs/signoff.csv``
(power 133.6 mW and IR 0.43%, estimates on typical-only SRAM views). On the
same database the shift simulation passed through all four chains (16,039
scan flops), the layout check passed every partition item, and no netlist
or DEF of the partition holds a 256x128 instance.
