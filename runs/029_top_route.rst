.. ============================================================================
.. 029_top_route.rst : the top on routed partition views, to GDS
.. ============================================================================

=====================================
Run 029: Top Route on Routed Views
=====================================

Run 029 took the top from synthesis to GDS on the partition's views from
the routed database of run 028 (clock tree path 179.6 to 360.4 ps at the
slow corner). Two changes to the tree came first (``top_clock.tcl``):

- A clock gate whose registers are late moves by its clock pin to an
  earlier tree net, as a late leaf buffer does, and takes its whole gated
  branch along.
- A tree net takes up to three moved leaves (``leaves_per_net``). With
  two, the last of the packer's four late leaves found no net near enough
  and its 20 registers stayed 200 ps after the mean.

.. code-block:: text

   cts: clkbuf_leaf_66_clk_regs, 196.2 ps after the mean of clk, moved from net19258 to clknet_3_6_1_clk_regs, 7.7 um away
   cts: clk 7057 registers at 603.5 ps on average (539.2 to 670.7)
   cts: clk u_stripe0 at 339.6 ps, inside 609.6 ps (clock tree path 179.6 to 360.4), +6.1 ps from the registers

No clock gate was late enough to move in this run, so that rule is not yet
exercised.

.. table:: Runs 026 and 029, slow corner unless named

   ======================================  ==============  ==============
   Figure                                  Run 026         Run 029
   ======================================  ==============  ==============
   Partition views from                    run 025 tree    run 028 route
   Top registers after the tree (clk)      709 to 960 ps   539 to 671 ps
   Setup after the tree and repair         -76.1 ps        -25.8 ps
   Fast hold after the tree and repair     -71.9 ps        -6.3 ps
   Hold buffers after the tree             not recorded    4,386
   Setup at global route before repair     -159.5 ps       -111.0 ps
   Setup at global route after repair      -138.0 ps       -163.9 ps
   TNS at global route after repair        -8,933 ps       -2,247 ps
   Fast hold at global route               -74.4 ps        -28.3 ps
   ======================================  ==============  ==============

The register tree is now even, and what is left sits at the descriptor
port. ``desc_tready`` has an input delay of 450 ps after the mean arrival
(``at_mean_arrival``) and a minimum of zero, which the locked budget fixes.
The packer's skid registers at the east end are clocked about 45 ps after
that mean, so hold repair put up to eleven buffers on the enable paths
from ``desc_tready``, and those paths then miss setup:

.. code-block:: text

   673.5 ^ g_link[1].u_link_buffer/g_entry[2].value[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   450.0 1123.5 v input external delay
    30.1 1157.5 v hold21814/Y (BUFx2_ASAP7_75t_R)
   ...
    28.9 1783.8 v u_packer/hold24161/Y (BUFx2_ASAP7_75t_R)
   115.2 1621.1 ^ clkbuf_leaf_46_clk_regs/Y (BUFx8_ASAP7_75t_L)
  -163.9   slack (VIOLATED)

The stage's floor for detailed route was lowered to -200 ps, so that the
top's route, ECO, GDS, views and sign-off could run for the first time.

Detailed route did not get that far. The first pass took 95 minutes on six
threads and left 16,836 violations, and the second had reached 10% after
7 minutes, so the run was stopped and the route bounded to its first pass,
as the partition's is. The bounded rerun on 12 threads reached 90% of the
first pass (10,324 violations) after 57 minutes, and was then killed by
the kernel for memory (20 GB), with the partition's sign-off run and a CI
run beside it. Its counts at 10% to 90% equal those of the six-thread run.

.. code-block:: text

   Completing 90% with 10324 violations.
   elapsed time = 00:57:21, memory = 18839.01 (MB).
   Out of memory: Killed process 2439 (openroad.bin) ... anon-rss:20210004kB

Not run: the top's ECO, fill, GDS, views, flat timing, top scan shift and
top sign-off. The next top run starts from synthesis on the partition's new
outline, with the array names kept. Its tree must clock the descriptor port
registers at or before the mean, and its detailed route needs a machine
with nothing else on it.
