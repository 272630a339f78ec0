.. ============================================================================
.. 055_top_route.rst : top on the changed RTL through detailed route, an
..                     early layout check and its closing round
.. ============================================================================

=========================================================
Run 055: Top Route on the Changed Dealer, Early Check
=========================================================

Run 055 continued run 054's top (the pixel dealer that takes a group's
configuration at the port, commit 9c75c34) from its global-route database,
on ``make THREADS=8`` with 10 threads for detailed routing and the ECO
rounds. The build folder survived from run 054, so the partition and the
top's stages up to global route were not run again.

Detailed Route
==============

The router repeated run 054's first two passes exactly (19,273 and 4,240
violations) and reached zero in its twelfth pass:

.. code-block:: text

   violations by pass: 19273 4240 2982 511 145 10 8 6 5 5 5 0
   detailed route: 10339 s
   detailed route: 0 violations
   detailed route: 0 antenna violations

Passes 5 to 10 held five markers (M2 to M4 shorts and M3 spacing) and took
about five minutes each; the router's memory peaked at 22.4 GB. Wire length
was 552,681 um. The first ECO round passed the database on, as the flow's
rule for a bounded route gives, with the figures routed and extracted
before repair:

.. code-block:: text

   routed SS: setup worst -68.8 TNS -764.7, hold worst 14.3 ps
   routed FF: setup worst 144.4 TNS 0.0, hold worst -5.6 ps

The worst setup path ends at ``u_normalizer/read_row[1]``. Run 051's route
on the earlier RTL read -21.2 ps setup and -0.3 ps hold at the same point.

Early Layout Check
==================

While the closing round ran, the sign-off command judged the routed
database (the first ECO round's ``6_2_eco.odb``) with
``--only layout,decks,timing``, from a copy of ``signoff/fex_top.toml``
whose ``[files]`` named that database and a stream of it, both written in a
scratch folder of the build. The stream has no fill. This is no sign-off
run, and its verdict is PARTIAL by the command's rule.

.. table:: Sign-off groups on the routed top before its closing round

   ============  ==============  =================================================
   Check         Result          Detail
   ============  ==============  =================================================
   routing       no failure      every net routed, no open or short, LEF rules
                                 held; the only failing item is the pending row
                                 ``fex_top:routing`` with nothing under it
   placement     pass            4 of 4
   macros        pass            15 of 15
   grid          fail            19,362 supply pins of cells added by the
                                 repairs on no supply net; the final stage's
                                 ``global_connect`` ties them
   ir            cannot run      for the same unconnected cells
   power         pass            4 of 4 (estimate: SRAM views typical only)
   lvs           open            n-wells with no tap, since the stream has no
                                 fill; 6 of 7 items pass
   slack         open            setup -68.8 ps at SS (26 endpoints), hold
                                 -5.6 ps at FF (2 endpoints)
   electrical    open            26 pins over the 320 ps slew limit at SS, the
                                 worst 443.8 ps on the ring packet's repeaters
   clocks        open            port skew 57.5 ps at SS against 50 ps: 67 of
                                 347 port registers over
   parasitics,   pass
   corners, sdc,
   constrained,
   exceptions
   ============  ==============  =================================================

The deck check had not ended when this record was written.

Port skew
---------

The 67 registers over the bound are the whole pixel capture group, which
the tree stage balances 40 ps ahead of the partitions' inside arrival
(``port_capture_leads`` in the top's route settings). At the slow corner
they stand between 702.3 and 704.3 ps against a mean of 759.8 ps, 55.6 to
57.5 ps early, while their inputs keep 20.0 ps of hold at the fast corner.

A trial on the routed database gave the group's delay chain slower cells:
two of its BUFx4 stages from LVT to RVT, about 9 ps each at SS, brought the
group to 39.3 ps before the mean. A trial of the hold stage on that
database then read, at the fast corner:

.. code-block:: text

   func  FF: pix_tdata[4] to u_dealer/pin_data[4]  hold +4.65 ps (before: +20.0)
   shift FF: pix_tvalid to u_dealer/pin_valid      hold -10.25 ps
   shift FF: pix_tdata[4] to u_dealer/pin_data[4]  hold -9.43 ps

In the shift mode the budget of the pixel inputs counts from the register
nearest the mean arrival, and with the swaps that register changed: the
input delay's origin moved from 437.9 to 422.2 ps, 15.6 ps earlier. With
the same swaps made after the constraints were read, so that the origin
stayed the register chosen without them, the session read +5.40 ps on
``pin_valid``. The swaps
were therefore not taken into the flow, and the top's sign-off will read
the 57.5 ps port skew on this layout. Both bounds can be held together
only with more delay on the pixel inputs' data paths (hold buffers, which
need routing), or with a smaller lead at the tree stage and the inputs'
hold repaired before detailed routing; either needs a new routing run.

Closing Round
=============

The closing round started from the first round's database:

- clock slew at TT: worst 38.1 ps, no leaf over 60 ps, so no leaf split;
- ``repair_design``: 12 buffers on 8 nets;
- setup repair from -68.8 to +4.0 ps at SS, with 17 cells resized, 16 of
  them a threshold-voltage change;
- hold repair from -5.6 to +5.35 ps, with 14 buffers;
- 43 cells new, resized or moved, and 83 nets routed again;
- the ECO route's first pass stopped after 26 minutes on a pin without
  access (DRT-1231, ``u_normalizer/g_row[14].value[37]`` D pin, a net the
  repair had not touched), and the retry's first pass ended with 2,890
  markers after 30 minutes, 1,471 of them M1 and M2 metal spacing.

The round is bounded to routing passes 0 to 4 (``close_route_end_iteration``)
and was still routing when this record was written. Its database, the hold
stage, the final database, the views, flat timing, the shift simulation and
the top's sign-off on the changed RTL have not run.
