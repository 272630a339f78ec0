.. ============================================================================
.. 042_top_final_views.rst : top on the partition's routed views
.. ============================================================================

==========================================
Run 042: Top on the Routed Partition Views
==========================================

Run 042 started the top from synthesis on the views of run 041's ECO
database (LEF and Liberty at SS, TT and FF, one corner a session), with
the committed tree (pixel capture lead of 40 ps) and the locked
legalization at global route, by ``make route-top`` on 8 threads beside
the partition's sign-off. The stage at global route stopped at its floor.

.. code-block:: text

   cts: clk at SS, u_stripe0 at 382.4 ps, inside 768.8 ps (insertion 386.4), +5.5 ps from the registers
   cts: clk at SS, capture registers of the ports 343 from -38.6 to +17.3 ps
   cts: clk at FF, capture registers of the ports 343 from -22.3 to +9.9 ps
   cts SS: setup worst 7.8 TNS 0.0, hold worst 18.0 ps
   [INFO RSZ-0032] Inserted 1979 hold buffers.
   global route before repair SS: setup worst -146.3 TNS -17912.5, hold worst -10.3 ps
   global route SS: setup worst -84.9 TNS -394.3, hold worst 23.3 ps
   global route FF: setup worst 142.0 TNS 0.0, hold worst 10.0 ps
   Error: global_route.tcl, 133 global route: setup worst -84.94605053336242 ps, below the floor of -60.0 ps

The routed partition's insertion at SS is 386.4 ps, against 407.7 ps in
the early views that run 040 used, and the port capture registers stay
within 39 ps of the mean at both corners.

Cause
=====

The worst paths run from the dealer's output registers for stripe 3 into
``u_stripe3``'s pixel pins. The dealer stands at the west edge, and
stripe 3 spans x = 793 to 1,046 um, so each such path crosses about
800 um of the north band: 839 ps from the launch register's clock pin to
the partition pin, through five BUFx12f and a BUFx16f whose last wire
takes 210 ps, against the 700 ps that the partition's budget leaves the
top. Run 040's trials had passed the same paths at about zero slack on
another placement. The stage also left 20 slew misses, up to 415 ps, on
the ring packet's repeaters in ``u_ring_node/u_packet``.

Fix
===

The intake region now leaves out the dealer's registers and clock gates at
the partitions' pixel ports (``u_dealer/stripe_*``,
``u_dealer/credit_capture*`` and ``u_dealer/g_port*``), as it already left
out the relay, so that global placement can take each stripe's port
registers toward its partition's pins and the long wire then lies on the
relay's path, which has a whole cycle. The floorplan script is shared with
the partition, whose code path does not change: its floorplan stage run
with the edited script gave a DEF identical to run 037's, and its stamp was
brought up to date by hand. The top's route, ECO and sign-off wait for a
run with this change.

Run 043 with the Fix
====================

Run 043 took the top from its floorplan again with the freed registers,
on the views of run 041's closing round. The tree stage first stopped on
its check that every tap takes a register: no ``ring_clk`` register stood
nearest tap 3 any more. That tap now drives its partition pin alone. The
intake region held 1,869 cells.

.. code-block:: text

   cts: tap 3 of ring_clk at x 928.8 drives its partition pin alone
   cts: clk at SS, capture registers of the ports 343 from -39.9 to -1.2 ps
   cts SS: setup worst -61.3 TNS -718.1, hold worst 19.3 ps
   [INFO RSZ-0032] Inserted 2219 hold buffers.
   global route before repair SS: setup worst -276.0 TNS -16169.0, hold worst -29.0 ps

Freed, the port registers of stripe 3 still stood by the dealer: after
the tree the path from ``stripe_data[249]`` to ``u_stripe3`` took 841 ps
from the launch register's clock pin, with a last stage of 228 ps, and
timing-driven global placement did not pull them east. They need
regions of their own beside each partition's pixel pins, with the relay
between. The stage's figure after repair was not awaited at the
session's end.
