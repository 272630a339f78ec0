.. ============================================================================
.. 045_top_port_regions.rst : dealer port registers beside the partitions
.. ============================================================================

=========================================
Runs 045 and 046: Top Port Register Regions
=========================================

Runs 045 and 046 placed the top again on run 041's partition views (the
hold stage of run 044 left them byte-identical), after run 043 had left the
dealer's port registers for stripe 3 by the dealer, 841 ps from that
partition's pixel pins. All stages ran from the Makefile with 8 threads.

Regions
=======

The floorplan gives each partition's pixel port a region of its own in the
strip between the partitions and the band's regions (7.6 um high, 43.2 um
wide, centred on that partition's pixel pins), holding the dealer's data,
first, configuration and valid registers of that port, its credit capture
and its port gate. The relay that feeds stripes 2 and 3 gets a region of the
same size halfway between the intake and stripe 3's ports (x 449.6 to
492.8 um). These regions come first, and a cell in one of them stays out of
the intake. As before, global placement alone reads them.

.. table:: Trials of the regions (runs 045 and 046)

   =====  ======================================  ==========================  ============================================
   Trial  Region members                          Result                      Cause read from the worst path
   =====  ======================================  ==========================  ============================================
   045a   registers and port gates (95 cells)     -501.6 ps SS after the tree  each register's QN inverter stayed in the
                                                  (-362.1 ps at placement)     intake: 1,267 ps from a port register to
                                                                              stripe 3's pin and back
   045b   and each register's output inverter     -274.6 ps at placement       the credit capture's reset gate stayed in
          (188 cells)                                                         the intake: 1,226 ps from stripe 3's
                                                                              pix_credit pin to the register
   046    and the gate that alone drives a        +1.8 ps at placement         routed on (below)
          register's data input (190 cells)
   =====  ======================================  ==========================  ============================================

ASAP7's scan flop has only QN, so every register's output passes an
inverter, and the registers with a synchronous reset take their data
through a gate. Both now follow their register into its region
(``register_neighbours`` in ``floorplan.tcl``).

Run 046 to Global Route
=======================

.. code-block:: text

   worst slack max 1.8                                  (placement, ideal clocks)
   cts: clk at SS, 7058 registers at 769.3 ps on average (722.1 to 792.7)
   cts: clk at SS, capture registers of the ports 343 from -47.2 to +8.2 ps
   cts: clk at FF, capture registers of the ports 343 from -29.2 to +3.1 ps
   cts: clock pin slew at most 59.8 ps at SS, 0 pins above 60.0 ps
   cts before repair SS: setup worst -107.4 TNS -7821.2, hold worst -57.3 ps
   [INFO RSZ-0032] Inserted 459 hold buffers.
   cts SS: setup worst 0.7 TNS 0.0, hold worst 25.8 ps
   cts FF: setup worst 118.8 TNS 0.0, hold worst 8.7 ps
   global route: overflow 0, 0 horizontal and 0 vertical at most
   global route before repair SS: setup worst -125.4 TNS -15342.9, hold worst -38.1 ps
   repair: 476 cells added in 675 s
   legalization: 36885 cells locked
   global route SS: setup worst -1.4 TNS -2.3, hold worst 27.7 ps
   global route FF: setup worst 127.4 TNS 0.0, hold worst 8.0 ps

.. table:: Top at global route after repair, runs 042, 043 and 046

   ======================  ==================  ====================  ==================
   Figure                  Run 042             Run 043               Run 046
   ======================  ==================  ====================  ==================
   Setup after the tree    +7.8 ps             -61.3 ps              +0.7 ps
   Hold buffers (tree)     1,979               2,219                 459
   Setup before repair     -146.3 ps           -276.0 ps             -125.4 ps
   Setup after repair      -84.9 ps (stopped)  cut off               -1.4 ps
   Hold after repair, FF   +10.0 ps            --                    +8.0 ps
   ======================  ==================  ====================  ==================

The worst path left is run 033's: the link buffer's read pointer of stripe
3 into ``u_merge`` (-1.4 ps, two endpoints). Global route left 44 slew
misses, up to 412.9 ps on the ring packet's repeaters (``u_ring_node/u_packet``),
which the ECO round's design repair takes. With no overflow and setup
within 2 ps, detailed routing started from this database, unbounded, on
10 threads.

Detailed Route (Cut Off)
========================

The unbounded route of run 046 (10 threads) was read from its log while it
ran. It was cut off in its third pass when the session ended, and the build
folder was lost with the machine, so no routed database or log remains.

.. table:: Detailed route by pass (run 046, from the running log)

   ====  ==========================  ==========
   Pass  Violations                  Time
   ====  ==========================  ==========
   0     16,177                      75 min
   1     2,994                       --
   2     about 194 at 70% of pass    cut off
   ====  ==========================  ==========

The route was falling by pass and had not stopped converging. The first
pass counted 1,252 fewer violations than run 033's bounded route (17,429).
The next top route starts again from global route on the partition views
of the rebuilt partition.
