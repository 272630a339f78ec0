.. ============================================================================
.. 030_partition_outline.rst : partition outline with the SRAMs counted
.. ============================================================================

==========================================
Runs 030 and 031: Partition Outline
==========================================

The specification derives the partition's core from its cells and its 19
SRAMs together at 52% utilization (section 15). The floorplan of runs 017 to
028 put the cells alone at 52% of the core that the SRAMs leave free, which
made the core 229.8 x 168.5 um and the logic 63% dense under the SRAMs'
rows. Global placement then had no room to spread:

.. code-block:: text

   run 028  [INFO GPL-1004] Minimum Feasible Density        0.8000 (cell_area / free_area)
            [INFO GPL-1005] Routability final weighted congestion: 1.0715
   run 030  [INFO GPL-1004] Minimum Feasible Density        0.5000 (cell_area / free_area)
            [INFO GPL-1005] Routability final weighted congestion: 1.0347

Run 030 counts the SRAMs with the cells (``floorplan.tcl``), at an aspect
ratio of 1.26 that keeps the top near 3.5:1. The floorplan check now judges
the partition on that measure, 49 to 58%, and fails the placement of run
028 at 69.1%. Run 030 also gives each chain input its own port buffer after
stitching, and ``scan_out`` the output budget of its chain's clock in
functional mode.

.. table:: Runs 028 and 030, slow corner unless named

   ======================================  ==============  ==============
   Figure                                  Run 028         Run 030
   ======================================  ==============  ==============
   Die                                     229.8 x 168.5   253.6 x 203.0
   Utilization, SRAMs counted, placed      69.1%           52.0%
   Cells over the free core, placed        52.3%           34.7%
   Setup after the tree and repair         +7.5 ps         -38.1 ps
   Hold buffers after the tree             3,920           3,112
   Setup at global route after repair      -27.6 ps        -44.1 ps
   TNS at global route after repair        -90.3 ps        -476.6 ps
   Fast hold at global route               -5.2 ps         -16.3 ps
   First detailed pass at 50%              7,982           6,684
   ======================================  ==============  ==============

Timing lost what the density gained. The worst path of run 030 at global
route starts at SRAM bank 14, whose clock buffer hangs from a tree net
178 um away (input slew 250 ps), so the read launches 184 ps after the
clock of the register that captures it:

.. code-block:: text

   180.4  570.7 ^ sram_clock_buffer_6/Y (BUFx4_ASAP7_75t_L)
   239.8  813.8 ^ u_buffer/g_bank[14].u_bank/u_macro/rd_out[35] (fakeram_256x64)
   ...
   1.4 1389.8 ^ u_buffer/rotated_complement[163]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -44.1   slack (VIOLATED)

Global route stopped at the floor of -35 ps. Its database went on to
detailed route as a trial, which was stopped halfway through the first pass
(6,684 violations at 50%, against 7,982 in run 028) to free memory for the
top's detailed route. Its figures say that density alone does not explain
the first pass's violations.

Run 031 keeps the outline and adds two changes: synthesis keeps the array
registers' names (``flow/synth/keep_array_names.tcl``), and placement from
the repair on keeps a free site on each side of every cell, which fill
closes at the end. Timing came back:

.. table:: Runs 030 and 031, slow corner unless named

   ======================================  ==============  ==============
   Figure                                  Run 030         Run 031
   ======================================  ==============  ==============
   Cells after synthesis                   78,116          77,717
   Setup after the tree and repair         -38.1 ps        -1.4 ps
   Hold buffers after the tree             3,112           3,943
   Setup at global route after repair      -44.1 ps        -25.8 ps
   TNS at global route after repair        -476.6 ps       -158.9 ps
   Fast hold at global route               -16.3 ps        -11.8 ps
   First detailed pass at 80%              not reached     16,233
   ======================================  ==============  ==============

Its first detailed pass (6 threads) had 16,233 violations at 80% after 70
minutes, against 19,878 in run 028, when it was stopped: with the top's
router beside it, 0.8 GB of memory was left. Neither the density nor the
padding is the main cause, then. Binned against the power grid, the
violations of run 028's report show two others:

- 1,577 of the 2,247 M3 spacing violations lie within 0.36 um of an M5
  strap, where the strap's via stack from the M2 rail lands on M3.
- The 8,005 M2 end-of-line keep-outs are spread evenly in x, but in y they
  fall in two bands 0.05 to 0.16 um above each row's bottom edge, where the
  router reaches the cells' M1 pins.

The second pass of runs 025 and 028 was slow, not shown to diverge. The
next trial lets detailed route run its passes to the end in a session of its
own, with the M5 straps at the platform's 5.4 um pitch (the static drop of
0.46% leaves room), and records the count after each pass.

Not run: detailed route of runs 030 and 031 to the end of the first pass, and
any sign-off check on them. The route stays bounded to its first pass.
