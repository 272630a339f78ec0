.. ============================================================================
.. 040_top_port_leads.rst : pixel capture leads and locked legalization
.. ============================================================================

===============================================
Run 040: Top Port Capture Leads at Global Route
===============================================

Run 040 took run 038's top placement (partition views from run 037 after
its tree, estimated wires) through the tree, stitch, repair and
global-route stages again, by hand on 4 threads beside the partition's
ECO. Every figure is an estimate ahead of detailed routing.

Cause
=====

Run 038 stopped at global route on two things. Legalization after the
repair moved unchanged cells, and the incremental route then detoured
11,872 nets (record 038). The pixel inputs' hold at the dealer's capture
registers stayed open at FF after hold repair, with setup on the same
paths below zero at SS.

The pixel budget counts from a reference register near the mean, which
hangs below tap 2, while the capture registers hang below tap 0 at the
west edge. The two clock paths share only the trunk's first three
stages. On run 038's tree the 5% derates on the rest opened 104 ps at SS
and 67 ps at FF between the reference's early and the capture's late
arrival, from a database after the tree with placement parasitics:

.. code-block:: text

   738.0  reference CLK, early (SS)        458.2  reference CLK, early (FF)
   841.9  pin_data[1] CLK, late (SS)       525.6  pin_data[1] CLK, late (FF)
   -21.1  setup slack, pix_tdata[6] (SS)    -4.0  hold slack, pix_tdata[1] (FF)

Hold buffers that close the FF gap cost about 2.2 times their delay at SS,
where the same paths need their setup, while a clock stage costs about 1.6
times. The sign-off holds the port registers within 50 ps of the mean at
every corner.

Fix
===

The registers that capture ``pix_t*`` form clock groups of their own at
their tap, and the tree stage balances them a set lead ahead of the
partitions' inside arrival at SS (``port_capture_leads``). Legalization at
global route now locks every cell that the repair neither added nor
resized (``legalize_new_cells_only``), as the ECO stage does.

Results
=======

The table compares run 038's stage with two leads, both with the locked
legalization. Its first row counts the 343 registers that capture
``pix_t*`` or ``desc_tready``, of which 67 capture the pixel inputs.

.. table:: Top tree and global route (SS unless noted)

   =========================================  ==================  ==================  ==================
   Figure                                     Run 038             Lead 100 ps         Lead 30 ps
   =========================================  ==================  ==================  ==================
   Port capture registers from the mean       +10.4 to +20.8      -103.4 to +21.9     -34.3 to +21.2
   Hold buffers after the tree                2,166               221                 739
   Setup after the tree                       -27.5               +5.8                +3.8
   Setup at global route before repair        -116.7              -123.4              -135.4
   Setup after repair (TNS)                   -169.2 (-4,549.8)   -4.5 (-25.4)        -0.1 (-0.1)
   Hold after repair, SS and FF               -16.6 and -32.3     +21.3 and +8.8      +21.1 and -14.7
   Cells locked through legalization          none                36,882              36,943
   =========================================  ==================  ==================  ==================

The locked legalization removes the detours. Both trials end near zero
setup, against -169.2 ps. The worst setup path of the 30 ps trial runs
from a dealer configuration register into ``u_stripe3`` (-0.1 ps), and
the pixel inputs read +0.6 ps setup at SS.

A lead of 100 ps closes the pixel hold but puts the 67 registers up to
103 ps before the mean, outside the sign-off's 50 ps. With 30 ps the FF
hold stays at -14.7 ps, since the repair would break the SS setup to fix
it (RSZ-0064). At global route the capture registers lie 31.8 ps ahead of
the reference at SS but 14.2 ps behind it at FF (midpoints of early and
late). The trunk's west branch was routed on M4 (trunk nets 3 and 4) and
its east branch on M6 (nets 7 and 8), with 20.3 and 11.9 ohm/um. Wire
delay does not scale with the corner as the chains' cells do, so a group
balanced at SS with cell stages behind a slow wire comes later at FF.

A third trial limited the clock nets to M5 to M7 to keep the trunks off
M4. Global route took 542 s against 111 s and read -246.6 ps (TNS
-9,677.7) and -141.3 ps hold before repair, with the group trees
detoured, and was stopped. The clock layers stay M4 to M7.

The committed lead is 40 ps, which keeps the chain's rounding of about
12 ps inside the 50 ps window at SS. The stage's end figures with it
have not been run.

Not Run
=======

No trial was routed in detail, and the partition views were the early
ones of run 037 after its tree. The trunk's layer split, and balancing the
groups at FF as well as SS, are open for the top's run on the final
partition views.
