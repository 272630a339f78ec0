.. ============================================================================
.. 049_bench_monitor.rst : bank latency monitor, burst limit and lane count
.. ============================================================================

==============================================
Run 049: Bank Latency Monitor and Burst Limit
==============================================

Run 049 took the three open findings of the design review's section 3.1
(sampling array) into the bench and the specification. The RTL stays
frozen, apart from an elaboration check that leaves both levels' netlists
byte-identical.

Bank Latency
============

BANK_LATENCY counts from a stamp taken two cycles before the lattice store
loads, so it reads 6 whatever the bank path takes. The SRAM and clock gate
models now report each integral bank read and each load of the Haar
response registers to a bench package, and the bench counts every response
from the cycle in which the banks take its row tile's address to the cycle
in which its register loads, both counted. It fails above 6 cycles, and
also when a response finds no row tile, a tile finds no sample row, a
keypoint forms fewer than 20 sample rows, or a model does not report.

On an RTL copy with one more register between the crossbar and the
describer, and the fetch's load tags one stage longer, every run of the
partition's bench failed, with every descriptor equal to the model and
BANK_LATENCY still at 6:

.. code-block:: text

   BENCH FAIL partition 3: Haar responses of pass 2 took 7 cycles from the
   row tile address, above the limit of 6 (at 16959000)

In a netlist the clock gates are library cells with no model, so gate-level
runs print that the monitor leaves the partition out.

Burst Limit
===========

The specification stated that five size-21 keypoints at least 32 columns
apart pass without a stall. In scratch runs of one partition, five 32 apart
stalled two frames and five 33 apart one frame whenever the first keypoint's
column was not a multiple of 4, since its spill tile takes the prefetch slot
of one more frame. Five at 34 and 35 never stalled. The deadline section and
the budgets now state 184 - (80 - d) k >= 0: three keypoints at the least
spacing of two columns, and five at 34. ``burst21`` carries both patterns in
stripe 2, which must hold no frame, while stripe 0 keeps its six keypoints
11 columns apart, which stall as forecast.

With the generator changed to five 32 apart, the run fails:

.. code-block:: text

   BENCH FAIL stripe 2 of the case lacks a row of three size-21 keypoints 2 apart or of five 34 apart
   BENCH FAIL partition 2 held 2 frames, none was expected

Four partitions bursting at once (five keypoints 37 columns apart in each)
stalled 4 to 8 frames in some of them. No run checks bursts in several
partitions at once.

Lane Count
==========

``fex_describer`` stops elaboration for LANES other than 5, and
``scripts/check_lane_count.sh`` (in CI) requires Verilator to elaborate the
partition at 5 and to stop at 4 and 8. On the RTL before the check it
failed with "lanes 4: not stopped on the lane count".

Results
=======

.. table:: Sign-off checks on the bench of run 049

   ==========  ==================================  ==================================
   Level       Checks                              Result
   ==========  ==================================  ==================================
   fex_stripe  lock, design, bench, coverage,      all pass; 100% of lines and
               mutants                             branches; 29 of 30 and 16 of 20
                                                   mutants (survivors 4, 91, 98, 101
                                                   and 105, as in record 047)
   fex_top     lock, design, bench, coverage,      all pass; 27 of 30 and 20 of 20
               mutants                             mutants (survivors 0, 3 and 21, as
                                                   in record 022)
   ==========  ==================================  ==================================

The bench's eleven runs took 22.4 s together on an idle machine and 28.2 s
beside the layout flow, under the 40 s that the sign-off command asks for
all runs together, and the monitor added 2.3% of simulated instructions.
The 41 to 46 s of earlier records was the bench check's wall time, which
includes the bench's build. The workload, 98.6% of it the 736-row stream,
keeps its length, since the stall-free density is measured over the whole
group.
