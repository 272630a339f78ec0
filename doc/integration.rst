.. ============================================================================
.. integration.rst : FEX integration datasheet
.. ============================================================================

=======================================
FEX Feature Extractor: Integration Data
=======================================

1. Block
========

``fex_top`` is delivered as a hard block of 1,048.896 x 302.4 um (run 033)
that holds four copies of the hardened partition ``fex_stripe``
(253.152 x 203.04 um, run 032) in a row along its south edge, two
``fakeram7_256x256`` and one ``fakeram_256x64`` in its north band, and 76
``fakeram_256x64`` inside the partitions. The top routes signals on M2 to
M7 and brings its supply to M9. Both levels run at 1.0 GHz on ``clk`` and
250 MHz on ``ring_clk``. The ports, registers and ordering rules are those
of the interface description.

The partition is signed off (run 044b, SIGNOFF PASS on its final
database, repeated by run 048b); the top is not. The top's latest views
come from run 033, a detailed route bounded to the router's first pass
without the ECO repair, and every figure below carries the run that
produced it. The top has since been routed to zero router violations on
the partition's run 048 views (run 051), but its closing ECO round was
cut off with the machine before it wrote a database, so no newer top view
exists. The top's RTL has changed once since those runs, with no change at
its ports: the pixel dealer takes a group's configuration at the port
transfer of its ``pix_tuser`` beat (54 flops and a clock gate). Runs 054
and 055 laid the changed top out from synthesis through detailed route
(zero router violations), its closing ECO round and its hold stage, which
stopped on one setup endpoint at -4.5 ps at the slow corner, so no final
database or view of it exists. Routing placed the pixel capture registers
57.5 ps before the mean clock arrival at the slow corner, over the 50 ps
that the top's sign-off allows; the hold stage's delay-chain swaps bring
them to 39.3 ps (run 055). The top's figures will be replaced from its
next final database.

2. Pins
=======

2.1 Top
-------

All signal pins of the top are placed on the edges below. Budgets are the
delays outside the block, counted from the mean clock arrival at the top's
registers, with a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each
output. In shift mode the functional pins keep their functional budgets.

.. table:: fex_top pins (abstract of run 033)

   ===========================================================  =====  =====  =================  =============  ======================  ==================
   Pins                                                         Edge   Layer  Span (um)          Clock          Functional (max / min)  Shift (max / min)
   ===========================================================  =====  =====  =================  =============  ======================  ==================
   ``pix_tdata``, ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``  west   M4     y 204.2 to 210.5   ``clk``        input 650 / 0 ps        input 650 / 0 ps
   ``pix_tready``                                               west   M4     y 300.0            ``clk``        output 650 / 0 ps       output 650 / 0 ps
   ``desc_tdata``, ``desc_tlast``, ``desc_tready``              east   M4     y 204.2 to 216.5   ``clk``        450 / 0 ps              450 / 0 ps
   ``desc_tvalid``                                              east   M4     y 300.6            ``clk``        output 450 / 0 ps       output 450 / 0 ps
   ``ring_in_data``, ``ring_in_valid``                          south  M5     x 263.4 to 264.2   ``ring_clk``   input 1800 / 0 ps       input 1800 / 0 ps
   ``ring_out_data``, ``ring_out_valid``                        south  M5     x 783.4 to 784.2   ``ring_clk``   output 1800 / 0 ps      output 1800 / 0 ps
   ``rst_n``                                                    north  M5     x 316.1            none           1000 ps to its          1000 ps to its
                                                                                                                synchronizer            synchronizer
   ``scan_in``                                                  north  M5     x 419.9 to 584.6   chain's clock  held at 0               input 4000 / 0 ps
   ``ring_rst_n``                                               north  M5     x 584.7            none           1000 ps to its          1000 ps to its
                                                                                                                synchronizer            synchronizer
   ``scan_en``                                                  north  M5     x 621.0            none           held at 0               held at 1
   ``ring_clk``, ``clk``                                        north  M5     x 621.1 and 621.2
   ``scan_out``                                                 north  M5     x 621.3 to 786.1   chain's clock  not timed               output 4000 / 0 ps
   ===========================================================  =====  =====  =================  =============  ======================  ==================

The pixel and descriptor pins sit at the height of the top's north band,
next to the intake and the packer. ``pix_tready`` and ``desc_tvalid`` stand
apart near the north-west and north-east corners. The reset pins have no
clock; each reaches only the first stage of its two-flip-flop synchronizer
within one core period.

2.2 Partition
-------------

Every signal pin of ``fex_stripe`` is on M5 at its north edge, in the gap
of its north bank row. The top drives each input from a
``BUFx4_ASAP7_75t_R`` repeater and loads each output with 10 fF. Budgets
count from the mean clock arrival at the partition's registers, and the
table below lists the pins from west to east.

.. table:: fex_stripe pins (abstract of run 032)

   ==========================================================================  ================  =============  ======================  ==================
   Pins                                                                        Span (um)         Clock          Functional (max / min)  Shift (max / min)
   ==========================================================================  ================  =============  ======================  ==================
   ``ring_in_data``, ``ring_in_valid``                                         x 89.3 to 90.1    ``ring_clk``   input 3700 / 0 ps       input 3700 / 0 ps
   ``scan_in``                                                                 x 91.6 to 91.9    chain's clock  held at 0               input 5000 / 0 ps
   ``pix_valid``, ``pix_data``, ``pix_first``, ``pix_thresh``, ``pix_height``  x 122.2 to 131.0  ``clk``        input 700 / 40 ps       input 700 / 40 ps
   ``pix_credit``                                                              x 122.1           ``clk``        output 700 / 0 ps       output 700 / 0 ps
   ``ring_rst_n``                                                              x 135.3           ``ring_clk``   input 3700 / 0 ps       input 3700 / 0 ps
   ``rst_n``                                                                   x 135.4           ``clk``        input 700 / 40 ps       input 700 / 40 ps
   ``scan_en``, ``ring_clk``, ``clk``                                          x 135.5 to 137.5
   ``kpt_valid``, ``kpt_data``, ``kpt_info``, ``kpt_last``                     x 137.6 to 142.4  ``clk``        output 700 / 0 ps       output 700 / 0 ps
   ``kpt_credit``                                                              x 141.9           ``clk``        input 700 / 40 ps       input 700 / 40 ps
   ``scan_out``                                                                x 161.2 to 161.4  chain's clock  output 700 / 0 ps       output 5000 / 0 ps
                                                                                                                (chains 0 to 2),
                                                                                                                3700 / 0 ps (chain 3)
   ``ring_out_data``, ``ring_out_valid``                                       x 163.0 to 163.7  ``ring_clk``   output 3700 / 0 ps      output 3700 / 0 ps
   ==========================================================================  ================  =============  ======================  ==================

The derivation of the partition's 700 ps and 40 ps is given in the
specification, section 15.1 (Partition port budgets).

3. Clocks
=========

Both clocks are asynchronous to each other and enter on the top's north
edge. Uncertainty is 30 ps for setup and 8 ps for hold in both modes, and
the timing of both levels applies 5% on-chip variation to cells and wires.

.. table:: Clocks

   ============  ==========  ========  =============================================
   Clock         Functional  Shift     Domain
   ============  ==========  ========  =============================================
   ``clk``       1.000 ns    10.0 ns   pixels, filters, descriptors, output
   ``ring_clk``  4.000 ns    10.0 ns   register ring, configuration and status
   ============  ==========  ========  =============================================

3.1 Insertion delay
-------------------

The insertion delay below is the mean arrival at each level's registers
after its clock pin, from the routed netlist with its extracted parasitics
in OpenSTA, with no driver on the clock pin. The view check (section 9.2)
measured it on the routed databases of the runs named. The latency files that the views
carry beside their Liberty files give much less, because the view sessions
time the level without its wire parasitics (section 10).

.. table:: Insertion delay (registers' mean arrival after the clock pin)

   ==========  ============  ======  ======================  ===================  ===
   Level       Clock         Corner  Netlist and parasitics  View's latency file  Run
   ==========  ============  ======  ======================  ===================  ===
   fex_stripe  ``clk``       SS      386.4 ps                386.4 ps             048
   fex_stripe  ``clk``       TT      289.9 ps                289.9 ps             048
   fex_stripe  ``clk``       FF      234.8 ps                234.8 ps             048
   fex_stripe  ``ring_clk``  SS      121.2 ps                121.2 ps             048
   fex_stripe  ``ring_clk``  FF      75.7 ps                 75.7 ps              048
   fex_top     ``clk``       SS      530.7 ps                362.1 ps             033
   fex_top     ``clk``       FF      340.4 ps                215.6 ps             033
   fex_top     ``ring_clk``  SS      388.1 ps                241.3 ps             033
   fex_top     ``ring_clk``  FF      256.8 ps                146.1 ps             033
   ==========  ============  ======  ======================  ===================  ===

The partition's views of run 048 were written with the parasitics read
back, and their latency files equal the netlist's arrival. The top's rows
come from run 033's views, written before that change, and no routed top
has been built since.

The partition's sign-off of run 032 put its registers 359 ps after its
clock pin at SS with a ``BUFx4_ASAP7_75t_R`` driving the pin, before the
root buffer at each clock pin was added.

3.2 Partition clock pins
------------------------

Each clock pin of the top drives one root buffer beside the pin, and from
it a balanced trunk of BUFx12 repeaters along the north band to the four
partitions' pins. The last repeater before each partition pin is a tap,
which also drives the top's own registers nearest that pin, in groups with
trees of their own below a buffer at each group's centre. A chain of delay
stages from the tap brings each group's mean arrival to the partitions'
inside arrival, the arrival at the pin plus the partition's latency file.
A path between the top and a partition therefore shares its clock path
down to its tap, where pessimism removal gives the derate back. The tree
stage reports the offset at the slow and fast corners and stops beyond the
50 ps that the partition port budgets allow. The top's sign-off holds the
registers on port paths within 30 ps of the mean.

.. table:: Top clock tree stage (trials of run 038, estimated wires)

   ============  ======  =====================  =============================
   Clock         Corner  Top registers          Partitions' inside arrival
                                                less the top registers' mean
   ============  ======  =====================  =============================
   ``clk``       SS      771 to 823 ps          +1.0 to +2.4 ps
   ``clk``       FF      480 to 524 ps          +12.6 to +14.0 ps
   ``ring_clk``  SS      range 38 ps            +4 to +10 ps
   ``ring_clk``  FF                             +1 to +4 ps
   ============  ======  =====================  =============================

These figures rest on partition views written after the partition's tree
with estimated wires. On the routed partition's views (run 048) the top's
tree stage of run 050 put the ``clk`` registers at 722.1 to 792.7 ps at SS
and 452.2 to 502.1 ps at FF, the port capture registers within -47.2 to
+8.2 ps of the mean at SS and -29.2 to +3.1 ps at FF, and each register
group's mean within -10.5 to +11.3 ps of the partitions' inside arrival
at SS, apart from the pixel capture groups, which are placed 40 ps ahead
on purpose. Clock pin slew was at most 59.8 ps at SS. These are estimates
before routing.

4. Reset and Power-Up
=====================

The reset sequence, the power-up rule that the chip must follow and the
state of every top port until the reset pins rise are specified in the
specification, section 2 (Clocks, Resets and Modes), in its tables of the
reset sequence, the reset ports at power-up and the ports at power-up. Both
reset pins are asynchronous at the top and enter a two-flip-flop
synchronizer each. The partitions' ``rst_n`` and ``ring_rst_n`` are driven
by the top from registers of their own clock and are not pins of the block.

The neighbours' duty at power-up is stated in the interface description,
section 1: the source holds ``pix_tvalid`` low and the sink holds
``desc_tready`` low until the core port enable clears on the third rising
edge of ``clk``. The gate-level runs of both levels pass from flip-flops
starting at one and at random values on the routed netlists of runs 032
and 033 with the power-up rule applied. The layouts of runs 032 and 033
predate the copy of the core port enable at the east edge.

5. Scan
=======

The block has 18 scan chains, shifted with ``scan_en`` at 1 and both clocks
at 100 MHz. Each chain stays in one clock domain. Chain 4 j + c of the top is
chain c of ``u_stripe`` j, and chains 16 and 17 hold the top's own
flip-flops. Chain lengths are those of the stitched databases below.

.. table:: Scan chains

   ==========================  ============  ===========  ========
   Chains                      Clock         Length       Run
   ==========================  ============  ===========  ========
   0, 4, 8, 12                 ``clk``       5,303 flops  032
   1, 5, 9, 13                 ``clk``       5,303 flops  032
   2, 6, 10, 14                ``clk``       5,305 flops  032
   3, 7, 11, 15                ``ring_clk``  128 flops    032
   16                          ``clk``       7,057 flops  033
   17                          ``ring_clk``  156 flops    033
   ==========================  ============  ===========  ========

That is 16,039 scan flip-flops in each partition and 71,369 in the block.
``scan_in[17:0]`` and ``scan_out[17:0]`` are on the north edge (section
2.1). A full load takes 7,057 shift cycles, set by chain 16. The shift
simulations of both routed netlists pass through every chain (runs 032 and
033). In functional mode ``scan_out`` is not defined.

6. Power
========

6.1 Supply pins and grid
------------------------

The block has one supply, ``VDD`` and ``VSS``, at 0.70 V typical. The top's
supply pins are its M9 straps. The partition's are its M6 straps, which the
top's M7 straps reach through vias.

.. table:: Power grid

   ======  ==========================  ===========  ==============  ======================
   Layer   Use                         Width (um)   Pitch (um)      Level
   ======  ==========================  ===========  ==============  ======================
   M1, M2  rails along the rows        0.018        0.54            both
   M5      straps                      0.12         4.32 / 2.16     partition / top
   M6      straps, partition pins      0.288        2.7             both
   M7      straps over the partitions  0.544        5.4             top
   M8      straps                      1.6          5.4             top
   M9      straps, top pins            1.6          10.8            top
   ======  ==========================  ===========  ==============  ======================

6.2 Current and IR drop
-----------------------

The figures below are from the bench's sustained workload at the typical
corner. They are estimates, because the kit's SRAM views are typical only.

.. table:: Power and current on the workload (estimates)

   ====================  ========  =======  ========================================
   Level                 Power     Current  Run
   ====================  ========  =======  ========================================
   fex_stripe (each)     133.4 mW  191 mA   032
   fex_top own logic     37.8 mW   54 mA    033, the block less four partitions
   whole block           571.4 mW  816 mA   033 sign-off (record 032)
   ====================  ========  =======  ========================================

The static drop is limited to 3% of the supply per rail, shared as 1.5% for
each level since the drops add. The partition stays within its share at
0.43% (2.99 mV, run 032). The top reached 3.02% (21.1 mV) on ``VDD`` and
2.79% on ``VSS`` at ``u_stripe0`` with M7 straps 10.8 um and M8 and M9
straps 21.6 um apart (run 033), over its share (``fex_top:ir``). With the
partitions' current alone on the placed grid of the table above, the
estimate is 0.91% (run 036); no routed top has been built on that grid.

7. Memories
===========

The block uses two SRAM shapes of the kit, each single-port.

.. table:: SRAM shapes

   ======================  =====  ===========================================
   Macro                   Count  Use
   ======================  =====  ===========================================
   ``fakeram_256x64``      77     integral rows and response lines (19 in each
                                  partition), descriptor headers (top)
   ``fakeram7_256x256``    2      descriptor buffer (top)
   ======================  =====  ===========================================

The memory release withdraws the 256x128 shape. The shape filter
(``scripts/sram_shapes.py``, run by ``make shapes``) lists the shapes of
the installed kit less the withdrawn ones and stops the build when the RTL
names a shape outside that list. On the installed kit it lists 14 shapes
and leaves out ``fakeram_256x128``, which the kit still ships. Its list is
part of the hand-off. The kit ships no layout for either shape, so both
are empty cells in the GDS files (the stream logs of runs 032 and 033),
and the integrator's stream must merge the memories' layout.

8. Views
========

``make handoff STRIPE_RUN=N TOP_RUN=N`` brings every view up to date from
the routed databases, runs the view checks of section 9 and collects the
files below into ``build/handoff`` with a manifest (``MANIFEST``, written by
``scripts/write_handoff.py``) and their checksums. The manifest names each
file's routed database, the run that made that database and the checkout
that wrote the views.

.. table:: Hand-off views of each level (LEVEL is fex_stripe or fex_top)

   ========================  ====================  ===========================================
   File                      Corners or mode       Content
   ========================  ====================  ===========================================
   ``LEVEL.gds``             all                   layout stream of the routed database
   ``LEVEL.lef``             all                   abstract with pins, supply pins and
                                                   blockages
   ``LEVEL_SS.lib``          SS, 0.63 V, 100 C     timing model, no driver on the clock pins
   ``LEVEL_TT.lib``          TT, 0.70 V, 25 C      timing model
   ``LEVEL_FF.lib``          FF, 0.77 V, 0 C       timing model
   ``LEVEL_CORNER.latency``  SS, TT, FF            registers' mean clock arrival after each
                                                   clock pin, in ps
   ``LEVEL.v``               all                   routed netlist with scan chains
   ``LEVEL.spef``            SS, TT, FF            parasitics of the routed database
   ``LEVEL.func.sdc``        functional            constraints as written from the layout
   ``LEVEL.shift.sdc``       shift                 constraints as written from the layout
   ``sram_shapes.txt``       all                   the shape filter's list on the installed kit
   ========================  ====================  ===========================================

The kit has one set of extraction rules, so one SPEF serves all three
corners, and the hand-off stops if the rules ever hold more than one model.
The Liberty views model the functional mode only. Their scan inputs and
``scan_en`` have no arcs, so shift timing across a level's boundary needs
its netlist and SPEF. The SDC files count port budgets from a reference
register of the level, chosen as the one nearest the mean clock arrival.

9. View Checks
==============

9.1 Abstracts
-------------

``scripts/check_lef_views.tcl`` reads the kit's LEF files with both
abstracts in a fresh session. Each abstract must match its level's die and
carry one pin for every port of its netlist, with the same direction, and
its supply pins on M6 (partition) or M9 (top). The top's routed DEF is then
read on those abstracts and its placement checked for legality.
``make test-view-checks`` shows the check stopping a partition abstract
without ``kpt_credit``.

.. table:: Abstract check (runs 032 and 033)

   ==========  ===================  ==================  ======
   Level       Size (um)            Signal pins         Result
   ==========  ===================  ==================  ======
   fex_stripe  253.152 x 203.04     176 of 176 ports    pass
   fex_top     1048.896 x 302.4     258 of 258 ports    pass
   ==========  ===================  ==================  ======

The top's DEF reads without error on the abstracts, and its placement is
legal with the four partitions on the partition's abstract.

9.2 Timing models
-----------------

``scripts/check_liberty_view.tcl`` times each level at each corner twice in
OpenSTA: its netlist with its SPEF and its own functional SDC, then its
Liberty view alone. Both sessions count the port budgets from the clock pin,
moved by the view's latency file, and record the worst setup and hold slack
of every port. The view must read within 10 ps of the netlist without
derates, and its latency file within 10 ps of the netlist's mean arrival.
The difference with the SDC's 5% derates is stated, since the views are
characterized without them. ``make test-view-checks`` shows the check
stopping a slow view with the setup arcs of ``pix_valid`` 100 ps late.

The table below gives, for each view, the largest difference of the
view's port slack from the netlist's (view minus netlist) in setup and in
hold. The partition's views are run 048's, written with the parasitics
read back. The top's are run 033's, written without them, and no routed
top has been built since.

.. table:: Timing model check (runs 048 and 033)

   ==========  ======  ==========  ==============================  ===========================  ======  ===
   Level       Corner  Ports       Without derates (setup / hold)  With derates (setup / hold)  Result  Run
   ==========  ======  ==========  ==============================  ===========================  ======  ===
   fex_stripe  SS      338 checks  -3.7 / +21.6 ps                 +25.3 / +30.8 ps             fail    048
   fex_stripe  TT      338 checks  -2.5 / +15.0 ps                 +18.4 / +22.4 ps             fail    048
   fex_stripe  FF      338 checks  -1.9 / +11.3 ps                 +14.9 / +17.7 ps             fail    048
   fex_top     SS      436 checks  +3232.5 / -321.1 ps             +3234.6 / -305.0 ps          fail    033
   fex_top     TT      436 checks  +3163.0 / -283.8 ps             +3164.4 / -269.6 ps          fail    033
   fex_top     FF      436 checks  +3125.7 / -261.1 ps             +3126.8 / -248.1 ps          fail    033
   ==========  ======  ==========  ==============================  ===========================  ======  ===

The partition's views miss the 10 ps limit only in hold at its outputs,
where the view reads more slack than the netlist: 54 ports at SS, 53 at TT
and two at FF (``scan_out[1]`` and ``scan_out[2]``, +11.3 ps). The
``kpt_*``, ``pix_credit`` and ``scan_out`` outputs carry one delay table
for early and late paths, so the view's hold at them is optimistic by up
to 21.6 ps at SS and 11.3 ps at FF, on outputs whose hold slack on the
netlist is at least 76.9 ps. Setup reads within 3.7 ps, and the latency
files equal the netlist's arrival. With the 5% derates, which the views
do not carry, the view reads up to 30.8 ps more slack than the netlist.

The top's largest setup difference is on ``ring_rst_n`` (+3232.5 ps, and
+381.1 ps on ``rst_n``). Its netlist times each reset pin against the
1000 ps bound to its synchronizer, which the view cannot carry, so these
two pins differ by construction. Its hold differences come from run 033's
views being timed without their wire parasitics.

10. Open Items
==============

The items below are open in the sign-off of the latest runs, with the
figures of those runs.

.. table:: Open items in sign-off

   ======================  =======================================================================  =====
   Item                    State                                                                    Run
   ======================  =======================================================================  =====
   fex_top routing         run 051: detailed route to 0 router violations in 8 passes; its          051
                           closing round cut off in its third ECO routing pass (2,565 markers)
   fex_top ir              static drop 3.02% on ``VDD`` and 2.79% on ``VSS`` against 1.5% on the    033
                           old grid; the present grid not yet judged on a final top
   fex_top drc             2,653 markers under 19 rules on the windows the deck ran; no top GDS     033
                           since
   fex_top lvs             592 shorts, ``clk`` to ``clk_trunk_0_net`` and ``VDD`` to ``VSS``        033
                           among them; no top GDS since
   fex_top slack           global route of the changed RTL: setup +5.2 ps at SS, hold +10.0 ps at   054,
                           FF; routed before the closing round: setup -21.2 ps at SS, hold -0.3     051
                           ps at FF; sign-off of run 033: setup -69.9 ps, hold -36.0 ps at FF
   fex_top clocks          16 clock leaves over 60 ps at TT (worst 116.4 ps) routed, split by the   051,
                           cut-off closing round; port registers up to 73.7 ps after the mean       033
                           against 50 ps in run 033
   fex_top electrical      two pins 0.8 ps over the slew limit routed (run 051); 37 pins, worst     051,
                           668 ps, in run 033's sign-off                                            033
   flat timing             setup -263.5 ps at SS, hold -120.0 ps at FF across both levels; not      033
                           run on the present clock structure
   hold at FF              partition met (+4.89 ps); top +10.0 ps at global route (run 054), -0.3   054,
                           ps routed before its closing round (run 051); flat -120.0 ps             048b,
                                                                                                    051, 033
   IR split                partition 0.43% within its share, top 3.02% over its share on the        048b,
                           old grid                                                                 033
   ======================  =======================================================================  =====

The view checks of section 9 add the items below, found on the views of
runs 033 and 048. They are not yet on the sign-off's pending list.

.. table:: Open items of the views

   =============================  ===================================================  ========
   Item                           State                                                Run
   =============================  ===================================================  ========
   views without wire parasitics  The view sessions of runs 032 and 033 extracted the  033
                                  parasitics into the database, where the timer does
                                  not read them. The view session now writes the SPEF
                                  and reads it back: the partition's views of run 048
                                  give latency files equal to the netlist's arrival.
                                  The top's views have not been written so yet.
   output hold                    Hold at the partition's outputs reads up to 21.6 ps  048
                                  more slack in the view than on the netlist at SS
                                  and 11.3 ps at FF. The output arcs carry one delay
                                  table for early and late paths.
   no derates in the views        The views are characterized without the 5% derates   048
                                  and read up to 30.8 ps more slack than the netlist
                                  with them at SS.
   functional mode only           Scan inputs and ``scan_en`` have no arcs, so the     032, 033
                                  top's shift timing on the partition views has no
                                  check at the partitions' chain inputs.
   reference register             The SDC's reference register for the port budgets    032, 033
                                  is chosen before the parasitics are read, in the
                                  functional and shift files alike.
   =============================  ===================================================  ========

The abstracts, the GDS, the netlists and the SPEF are not affected by
these items.
