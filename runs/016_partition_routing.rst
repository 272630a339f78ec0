.. ============================================================================
.. 016_partition_routing.rst : partition tree, chains and routing entry
.. ============================================================================

===============================================
Runs 016 to 018: Partition Tree, Chains, Route
===============================================

Run 016 took the run 011 placement through the make rules with three
changes after run 014: the tree is built before the chains, each clock
domain's chain visits the clock leaves one after another, and clock nets are
routed on M4 to M6, the layers whose resistance the tree was sized for.
Runs 017 and 018 repeat the stages on the netlist with the three-pass
sampling array (78,116 cells).

.. table:: Run 016 against runs 014 and 015 (run 011 netlist)

   =====================================  ==============  ==============
   Figure                                 Runs 014, 015   Run 016
   =====================================  ==============  ==============
   Hold buffers after the tree            11,662          3,058
   Cells added at global route            2,315           346
   Setup after the tree, SS               -10.5 ps        +4.4 ps
   Setup at global route, SS              -14.8 ps        +5.5 ps
   Fast hold at global route              -0.3 ps         +4.1 ps
   Fast hold before repair at global      -81.2 ps        -9.7 ps
   route
   Global route stage                     33.5 min        12.7 min
   =====================================  ==============  ==============

The chains of run 016 ran over 1,071 clock leaves on ``clk`` and 16 on
``ring_clk``. Before any repair, 2,831 of the 3,610 fast-corner hold
violations of run 014's tree were scan paths (QN to SI) between flops on
different branches, which the leaf order removes.

Detailed routing of run 016 was stopped after its first pass. That pass took
66 minutes on 8 threads and left 44,386 violations, almost all on M2 and M3
between dense pins:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   Metal Spacing      150      0    922      0   4153      0    900
   Recheck             13      0   6893      0   4499      0   1271
   Short                0      2   3491    132   1303     47   1052
   eolKeepOut           0      0  10809      0   1609      0   1897

Global route had used the platform's adjustment of 0.25 on every layer. The
next run keeps 55% of M2 and 45% of M3 free at global route.

Run 017 met setup after placement (+21.0 ps, 52.3% of the free core), but
after the tree setup stayed at -42.5 ps (TNS -1,280 ps) and at global route
at -28.4 ps (TNS -66.9 ps), below the -20 ps floor for detailed route. All 78
failing endpoints were input registers behind ``pix_*`` and ``rst_n``. The
tree clocks them about 50 ps after the registers' mean arrival, from which
the port budgets count, and hold repair at the slow corner then put up to
eight buffers on each input, which the 270 ps left inside the partition
cannot carry:

.. code-block:: text

   700.0 1134.6 v input external delay
    39.7 1180.5 v hold13732/Y (BUFx2_ASAP7_75t_R)
    40.8 1221.3 v hold12573/Y (BUFx2_ASAP7_75t_R)
   ...
     0.6 1425.5 v beat_data[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

Run 018 tried four changes to the tree on the run 017 placement. None
helped, and none was kept:

.. table:: Run 018, setup at the slow corner after repair at the tree

   ===============================================  ==========  ============
   Change                                           Setup       Hold buffers
   ===============================================  ==========  ============
   none (run 017)                                   -42.5 ps    4,359
   ``-balance_levels``                              -42.5 ps    4,359
   ``-no_insertion_delay``                          -114.5 ps   not repaired
                                                    before
                                                    repair
   port registers moved up their branch             -77.6 ps    5,377
   the same, with a buffer per leaf                 -81.0 ps    4,425
   input registers only, with a buffer per leaf     -71.5 ps    4,398
   ===============================================  ==========  ============

Moving registers earlier costs the paths into them more than the ports gain.
Run 019 keeps the tree of run 017, lowers the floor for detailed route to
-35 ps and leaves the last input paths to the ECO stage on the routed
database. The input registers' distance from the mean arrival stays open.

Run 019 kept 55% of M2 and 45% of M3 free at global route, which was still
removing overflow after 25 extra iterations (40 minutes) and was stopped.
Run 021 kept 35% and 30%: global route ended without overflow in 226 s,
and after repair setup was -7.6 ps (TNS -15.5 ps) and fast hold 0.0 ps. A
trial at 45% and 35% also routed without overflow but lost 116 ps of setup
to detours before repair. Run 021's first detailed pass, on 12 threads,
took 60 minutes and left 44,730 violations, the same count and the same
layers as run 016:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4
   Metal Spacing      118    918      0   4245      0   1141
   Recheck             21   7108      0   4693      0   1171
   Short                0   3028    115   1306     51   1253
   eolKeepOut           0  10567      0   1551      0   2167

Global route's view of M2 and M3 therefore does not set these violations.
The likely cause is the power grid: the M5 straps stand 2.16 um apart (run
009, for static drop), and each one takes a stack of vias from the M2 rails
at every rail of its net, some 66,000 stacks that block M2 to M4 in a fixed
pattern (global route counted 64,294 blockages). The platform's stock grid uses
a 5.4 um pitch. A wider M5 pitch with the drop checked again is the next run; it
was not tried here. Detailed routing was stopped, so no routed database,
GDS or view of the partition exists yet.

Run 023 placed the same netlist with the M5 straps 4.32 um apart, which
halves the via stacks. Setup after placement was +28.8 ps, but the static
drop at the placeholder activity of 0.2 rose to 2.49% on VDD and 1.90% on
VSS, against 1.15% at 2.16 um and the level's share of 1.5%. A wider M5
pitch alone therefore trades the routing problem for a drop problem; the
grid needs another form (for example wider M5 straps at a wider pitch, or
rails strapped on a higher layer), which has not been tried. The setting
of run 023 was not committed.
