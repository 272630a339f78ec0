.. ============================================================================
.. 032_full_pass.rst : both levels on the outline with the SRAMs counted
.. ============================================================================

==========================================
Runs 032 to 034: Both Levels to GDS
==========================================

Run 032 took the partition on its new outline (253.2 x 203.0 um, the SRAMs
counted at 52%) from global route to GDS and views; run 033 took the top
from synthesis to GDS on those views; run 034 tried other global-route
adjustments on the partition. Both detailed routes stay bounded to the
router's first pass.

Partition (run 032)
===================

The inputs of run 031 up to its global route are those of this run: the
later commits changed only the top's scripts and the partition's route
bound. Its databases up to global route were taken over, and the route
went on from there on 11 threads with nothing else running.

.. code-block:: text

   6_route: 2287 s
   detailed route: 29589 violations
   routed before repair SS: setup worst -51.2 TNS -244.9, hold worst 19.0 ps
   routed before repair FF: setup worst 111.8 TNS 0.0, hold worst -9.9 ps
   eco: repair left out, since detailed route is bounded to passes 0 to 0

The first pass took 38 minutes and 32 GB. Its report, by rule and layer
(the router's 'Recheck' markers are areas it had not yet checked again):

.. table:: Router report of run 032, largest groups

   ===========================  =====  ======
   Rule                         Layer  Count
   ===========================  =====  ======
   end-of-line keep-out         M2     8,519
   recheck                      M2     5,890
   recheck                      M3     3,333
   short                        M2     2,316
   metal spacing                M3     1,874
   end-of-line spacing          M2     1,585
   ===========================  =====  ======

The worst routed setup path runs from ``u_describer/u_control/haar_select[0]``
to ``u_describer/u_store``: one stage of its fan-out buffer tree takes
170 ps after routing, which the ECO repair would have resized had it run.

Own checks on the routed partition: the layout check passes once its
wire_layers item reads routed wires by their decoder (it had stopped there
on a method that dbWire lacks; fixed in this run) (53.2% of the
core with the SRAMs, 15.9% SLVT, channels, pins, layers), and the shift
simulation passes through all 16,039 scan flops of the routed netlist. The
views were written one corner a session (clock tree path 172.7 to 291.8 ps
at the slow corner, against 179.6 to 360.4 ps from run 028).

Partition sign-off (run 032)
----------------------------

``signoff run signoff/fex_stripe.toml --record`` ran in full on run 032
(85 minutes on 6 cores beside the top's flow; figures in
``runs/signoff.csv``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 522 s
   OPEN  electrical   7 of 13 items passed, 634 s
   OPEN  slack        31 of 36 items passed, 646 s
   OPEN  lvs          6 of 7 items passed, 705 s
   OPEN  clocks       14 of 16 items passed, 1812 s
   FAIL  sdc          23 of 24 items passed, 1812 s
   PASS  power        4 of 4 items passed, 3998 s
   PASS  gatesim      22 of 22 items passed, 4192 s
   OPEN  routing      4 of 37 items passed, 4278 s
   PASS  ir           2 of 2 items passed, 4678 s
   OPEN  drc          3 of 14 items passed, 5127 s
   PASS  mutants      2 of 2 items passed, 5248 s
   FAIL  rtl          7 of 8 items passed, 5364 s
   SIGNOFF FAIL fex_stripe (not signed off): 20 passed; failed: rtl, sdc, record; open: routing, drc, lvs, slack, clocks, electrical

The three failures are pending rows that nothing fails under any more:

- rtl: with the array registers' names kept through synthesis, the final
  netlist's registers now pair with the RTL's (run 028: 4,485 of 14,405
  next states differed).
- sdc: scan_out's functional budget is stated, and no port is left with a
  delay that the configuration does not give.
- record: this run's figures are recorded.

Those rows are removed, so that each item still failing has its pending row;
the run has not been repeated since. Figures: static drop 0.43% (2.99 mV) against 1.5%, 133.4 mW
on the workload (typical corner; SRAM power from typical-only views, an
estimate), 516 DRC markers under 11 rules, clock slew 113.2 ps at TT on 10
of 16,039 clock pins, setup -51.2 ps at SS, hold -9.9 ps at FF, shift hold
-77.1 ps at SS from ``scan_in[0]``.

The shift hold miss has a cause in the flow: its repair reads the
functional SDC, which holds ``scan_in`` by case analysis and gives it no
budget, so the paths from the chain inputs get no hold repair.

Global-route adjustments (run 034)
==================================

Most router violations sit on M2, so run 034 routed run 032's tree
globally with more of M2 to M4 held back (0.50, 0.45 and 0.30 against
0.35, 0.30 and 0.25):

.. code-block:: text

   global route: overflow 0, 0 horizontal and 0 vertical at most
   global route before repair SS: setup worst -759.9 TNS -42174.0, hold worst -25.6 ps
   global route SS: setup worst -412.7 TNS -31220.2, hold worst -23.9 ps

The worst path reads SRAM bank 12 in ``u_buffer`` and then crosses one
AOI221 stage of 463 ps, a net detoured around the bank rows. With five
signal layers over a block this dense, the held-back tracks turn into
detours, so the adjustments stay as they were. Run 031 had reached
-114.8 ps before repair and -25.8 ps after.

Top (run 033)
=============

The tree now aims the leaves and clock gates over the registers that
capture ``pix_*`` and ``desc_tready`` at 5 ps before the mean, since those
budgets' zero minimum delay counts from the mean arrival. Each move is
tried, the parasitics estimated again and the registers' arrival measured;
a move is kept within its window, or else where it gains 10 ps at least and
puts the registers no more than 25 ps before the mean.

.. code-block:: text

   cts: clk capture registers of the ports before the moves: 343 from +11.5 to +220.7 ps
   cts: clkbuf_leaf_66_clk_regs, 210.0 ps after the mean of clk, 20 port registers, moved from net20784 to clknet_3_5_2_clk_regs, 39.5 um away, +10.2 ps from its aim
   cts: clkbuf_leaf_68_clk_regs, 209.8 ps after the mean of clk, 20 port registers, moved from net20784 to net20793, 14.0 um away, +58.8 ps from its aim
   cts: clkbuf_leaf_48_clk_regs, 27.8 ps after the mean of clk, 20 port registers, finds no net within reach (1 tried)
   cts: clk capture registers of the ports after the moves: 343 from +15.4 to +84.7 ps
   cts: clk 7057 registers at 619.4 ps on average (558.5 to 736.4)

Most of the packer's leaves east of their driver find no earlier net within
reach, so the port registers still lie 15 to 85 ps after the mean.

.. code-block:: text

   cts SS: setup worst -113.2 TNS -200.7, hold worst 16.8 ps
   cts FF: setup worst 46.8 TNS 0.0, hold worst -19.0 ps
   [INFO RSZ-0032] Inserted 3838 hold buffers.

The worst setup path is no longer the descriptor port's input but its
output: ``u_core_reset/port_enable`` sits at the west end and reaches the
AND gate of ``desc_tvalid`` at the east edge through twelve repeaters
(about 560 ps of wire). One register gates ports at both ends of a die
about 1,050 um wide; a copy of it at the east edge, in the RTL, is the
fix, and it is not made in this run.

The top's global route (28,834 cells after synthesis; die 1,048.9 x
302.4 um, from the partition's outline) and its first detailed pass
(65 minutes on 8 threads):

.. code-block:: text

   global route SS: setup worst -197.2 TNS -4725.5, hold worst 15.4 ps
   global route FF: setup worst -40.3 TNS -40.3, hold worst -36.6 ps
   6_route: 3908 s
   detailed route: 17429 violations
   routed before repair SS: setup worst -209.3 TNS -10107.1, hold worst -165.1 ps
   routed before repair FF: setup worst 45.4 TNS 0.0, hold worst -171.6 ps

The hold misses after routing come from the trunks, not from the cells.
The extracted parasitics leave the sixteen trunk nets of both clocks
partly unannotated (``report_parasitic_annotation``): their wires reach
no load pin in the extraction, so timing sees no wire on them, and the
partitions' clock pins are reached after 133 ps at the slow corner
against 380 ps after the tree and 374 to 411 ps at global route. The
partitions then launch about 190 ps before the top's registers capture:

.. code-block:: text

   Found 16 partially unannotated drivers.
    clk_trunk_1/Y
     clk_trunk_2/A
   Net clk_trunk_1
    Wire capacitance: 0.00
   71.8   71.8   clock network delay (propagated)
    0.0   71.8 ^ u_stripe2/clk (fex_stripe)
   -171.6   slack (VIOLATED)

The sign-off run's own extraction of the same layout annotates every
loaded net (its parasitics check passes), and its timing on the partition
views reads -69.9 ps setup and -36.0 ps hold at the fast corner; the
flow's extraction session (``extract.tcl``) is what leaves the trunks
bare. It read the routed database before the final stage renamed the
trunk nets, when each net still had its buffer's name; the view session,
which extracts the renamed final database, annotates them all (flat
timing finds no partly annotated driver). The shared name in the
parasitics' name map is the likely cause; the tree stage should name the
nets apart from the start. The sign-off's lvs check also finds
``clk`` shorted to ``clk_trunk_0_net`` among the route's 592 shorts.

The top's sign-off also stopped first on two inputs: the partition's
macro had no typical Liberty, and each trunk buffer's output net carried
the buffer's own name, which Yosys refuses in a netlist. The final stage
now renames such nets (16 at the top, none in the partition), and
abstract-stripe writes the typical view in a session of its own.

Flat timing (run 033)
---------------------

``make flat-timing`` first stopped on 2,547 unannotated drivers: all are
the tree builder's dummy loads (``clkload*``), which drive no net. The
check now counts only drivers whose net has a load, and partly annotated
drivers always. With the top's parasitics from its view session the trunk
nets are annotated there. At the slow corner:

.. code-block:: text

   flat SS: 2547 unannotated drivers, 2547 of them without loads
   flat SS: setup worst -263.5 ps (TNS -68079.7), hold worst -95.0 ps

Both worst paths show one cause. The top balances each trunk so that the
partitions' registers sit at its own registers' mean, taking the
partition's insertion delay as the midpoint of its view's clock tree path
(172.7 to 291.8 ps, so 232 ps). The partition's own sign-off measures its
registers' mean at 359 ps after the clock pin, and in flat timing, with
the trunk's slew at the pin, a partition register sits 481 ps after it.
So the top's registers are clocked some 250 to 340 ps before the
partitions': hold from the top's ``u_dealer`` into ``u_stripe0`` misses
by 95 ps, and the mean that flat timing takes for the port budgets lies
among the partitions' registers, which puts ``desc_tready`` 263 ps short.
The trunk balance should take the partition's measured mean latency, not
its view's clock tree path.

Top sign-off (run 033)
----------------------

``signoff run signoff/fex_top.toml --record`` on run 033, after the two
fixes above and with the top's crossings listed in its configuration
(configuration and reset handshakes, each into a two-flip-flop
synchronizer; the held vectors copied only on the synchronized request):

.. code-block:: text

   PASS  size, design, structure, bench, equiv, placement, coverage, grid, macros, mutants
   FAIL  crossings, rtl, parasitics, corners, power, exceptions, constrained, sdc
         (each only "nothing fails under the pending row": rows removed)
   OPEN  gatesim      0 of 22 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        30 of 36 items passed
   OPEN  clocks       11 of 16 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  lvs          6 of 7 items passed

- slack: -69.9 ps setup at SS (36 endpoints, a link buffer's read
  pointer into ``u_merge``), -21.5 ps on ``desc_tvalid``; hold -36.0 ps at
  FF (125 endpoints) and -16.3 ps at TT.
- clocks: the descriptor port registers lie up to 73.7 ps after the mean
  (limit 50 ps, 274 of 346 port registers); clock slew 224 ps at TT on 215
  of the packer's clock pins.
- ir: 3.02% on VDD and 2.79% on VSS at ``u_stripe0``, against 1.5%.
- lvs: 592 shorts, ``clk`` to ``clk_trunk_0_net`` among them.
- gatesim: every test fails two cycles in with flops starting at one (and
  with seed 3), at the partition's credit assertion: the top's reset
  synchronizer (``fex_reset_sync``) has no asynchronous assertion, so the
  logic runs out of reset, from whatever its flops hold, until the pin's
  low level has passed two stages. The RTL is frozen; the fix (an
  asynchronously asserted reset, or the checks held until reset is first
  seen) needs its own decision.

The run ended after 2 h 25 min (``SIGNOFF FAIL``: every failure was a
pending row that nothing failed under any more, or the record row; all are
removed):

.. code-block:: text

   OPEN  routing      4 of 43 items passed, 4738 s
   OPEN  drc          3 of 22 items passed, 8724 s
         note: the deck ran on 651 of the die's 3255 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
         fail fex_stripe: build/signoff/fex_stripe/report.json says FAIL
   SIGNOFF FAIL fex_top (not signed off): 12 passed; failed: rtl, crossings, power, corners, parasitics, sdc, constrained, exceptions, record; open: gatesim, routing, ir, drc, lvs, slack, clocks, electrical, levels

Figures: 2,653 DRC markers under 19 rules, most of them near (840, 255 to
283) at the east end (M4.AUX.3 770, M4.S.2 558, M4.S.1 531, V4 258, V5
154); 11,479 violations in the routing check; 571.4 mW for the whole block
on the workload (each partition at its own run's 133.4 mW; SRAM views
typical only, an estimate); coverage 99.8% of lines and 99.2% of branches;
26 of 30 mutants and 19 of 20 control mutants caught.
