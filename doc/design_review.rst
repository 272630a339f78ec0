.. ============================================================================
.. design_review.rst : review findings of the plan and their tests
.. ============================================================================

====================================
FEX Feature Extractor: Design Review
====================================

1. Findings
===========

The plan was reviewed by reading, against the requirements, before design
work began. Each finding below was shown by a concrete failing case, and the
plan was changed before the specification was written. The last column names
the testbench run (``+test=NAME`` of ``tb/fex_tb.sv``) or the flow run that
covers the finding.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The detector trails the write by two words at a row turn, and tile B
       and the generator read need the same bank.
     - serious
     - The detector runs zero or one word behind the write on the running
       word index.
     - ``row_turns``, and the bank-conflict assertion of the integral buffer
       in every run
   * - 2
     - A size-21 keypoint queued behind a size-15 head is overwritten, and a
       size-15 head loses its rows under long back-pressure.
     - serious
     - Each queue entry stores its deadline, and two comparators watch the
       oldest entry of each size.
     - ``mixed21``, ``backpressure``
   * - 3
     - Size-21 lattice bounds off by one: a deadlock at x = 224, a lost
       column at x mod 4 = 3, and a wrap to word 63 at x = 31.
     - serious
     - Word bounds from columns x-32 and x+31, and row and column -1 read as
       zero.
     - ``edges``
   * - 4
     - A toggle flag loses or repeats a configuration capture after a
       single-domain reset.
     - serious
     - Four-phase request and acknowledge, capture on a rising request only,
       and a refresh request after a core reset.
     - ``core_reset``, ``ring_reset``
   * - 5
     - The partitions switch the threshold at different pixels.
     - serious
     - The captured vector becomes active at the first beat of a group and
       travels with it to all four partitions.
     - ``config``
   * - 6
     - Keypoints in the last rows of a group leave late or never, and boxes
       across two groups give seam keypoints.
     - serious
     - H is a register, and keypoints are kept only in rows 31 to H-32.
     - ``edges``
   * - 7
     - The stream ports accept transfers for about five cycles after a reset
       pin falls.
     - serious
     - ``pix_tready``, ``desc_tvalid`` and ``ring_out_valid`` close on a
       clock edge through the reset synchronizer, one edge before the logic
       behind them enters reset (case 4 below).
     - ``core_reset``, ``ring_reset``
   * - 8
     - Five close size-21 keypoints miss their deadline when it applies to
       the last tile.
     - serious
     - The lattice is read oldest row first, and the deadline applies to the
       first 16 words of the oldest row.
     - ``burst21``
   * - 9
     - The planned partition area leaves less than one inverter per cell.
     - minor
     - The area is derived from the register count and the scan flip-flop
       size.
     - partition synthesis and floorplan runs (``runs/``)
   * - 10
     - Hold buffers on the SRAM inputs are not budgeted.
     - minor
     - About 2,800 cells and 250 um2 per partition are budgeted in the macro
       channels.
     - hold repair after clock tree synthesis, not yet run

2. Reset and Group-Turn Cases
=============================

Five further cases concern the group turn, the bank latency counter and
resets that arrive in mid-traffic. Their rules bind the RTL, the
specification, the reference model and the bench alike. The bench drives
only the ports of ``fex_top``, so a rule about an internal event is checked
through its effect at the ports. The last column names the run
(``+test=NAME`` of ``tb/fex_tb.sv``).

.. list-table:: Reset and group-turn cases
   :header-rows: 1
   :widths: 4 14 30 36 16

   * - No.
     - Case
     - Rule
     - Check
     - Covered by
   * - 1
     - Group turn under back-pressure
     - Banks, bank addresses and deadlines follow the running word index
       (64 R + w, modulo 2^16), which runs on across groups. The group row
       serves only the coordinates, the kept-row limits and the zero row.
     - A group of 100 rows has size-21 keypoints in rows 66 to 68, whose
       oldest lattice rows are overwritten by the first rows of the next
       group. ``desc_tready`` is held low from row 97 to row 3 of the next
       group while the pixels keep their pace, and every descriptor must
       equal the model.
     - ``group_turn``
   * - 2
     - Bank latency of every response
     - BANK_LATENCY holds the largest latency over every Haar response,
       from the address cycle of the tile that carries the newest lattice
       word the response needs to the load of its response register, both
       counted.
     - The counter is printed as ``FIGURE bank_read_latency_cycles`` and
       must lie between the six registers of the path and the limit of six
       cycles. No check depends on the lane count or on the first response
       of a sample row.
     - ``workload`` for the figure, and every run with a keypoint
   * - 3
     - Configuration after a core reset
     - After a core reset ``pix_tready`` stays low until the core has
       captured the refreshed configuration, and while the ring is in reset
       as well, until the ring has left reset and the refresh has arrived.
       The first group after a core reset runs on the registers as they
       stand.
     - With THRESH 0x0120 and HEIGHT 64 in use, the core alone is reset,
       THRESH is written to 0x01A0 while the core is in reset, and a
       ``pix_tuser`` beat is offered from the first cycle after the
       release. The group must give the descriptors of 0x01A0, which differ
       from those of the copy held before the reset and of the reset value.
       Elsewhere the ring pin falls during a core reset and rises 10 ring
       cycles after it, and ``pix_tready`` must stay low until the third
       ``ring_clk`` edge after that.
     - ``core_reset``, ``ring_reset``
   * - 4
     - Stream ports at a reset pin
     - ``pix_tready``, ``desc_tvalid`` and ``ring_out_valid`` come from
       flip-flops of their own clock and move only on its rising edge, with
       no path from a reset pin. The synchronizer of a falling pin closes
       the port before the logic behind it enters reset, and on release the
       logic leaves reset before the port opens. This replaces the raw pin
       gate of finding 7.
     - Reset pins fall 0.3 of a period after a rising edge of their clock,
       while pixels, a waiting descriptor or ring replies are in flight,
       and they rise between edges as well. An
       assertion in every run flags a move of these ports off a rising edge
       of their clock, and a port still open more than three edges after
       its pin fell.
     - ``core_reset``, ``ring_reset``, and the port assertion in every run
   * - 5
     - Core reset in mid-group
     - After a core reset the intake takes beats and drops each of them
       until a beat with ``pix_tuser`` starts a new group. No keypoint of
       the cut group is reported, and descriptors in flight are cleared. A
       ring reset alone leaves the pixel path running.
     - The core is reset in the middle of row 40 of a group while the
       source sends the rest of it and then a new group. Every descriptor
       after the reset must match the model run on the new group alone,
       which drops the beats ahead of ``pix_tuser``. During a ring reset
       alone the pixels must keep at least half their pace.
     - ``core_reset``, ``ring_reset``

3. Architecture Changes
=======================

Four changes made after the plan review were reviewed in the same way, by
reading the RTL and the flow scripts against the specification and the
requirements: the three-pass sampling array at LANES = 5, the clocked
closing of the stream ports with the reset sequence, the top's clock trunks
with the partition's tree root at its clock pin, and the power-up sequence.
Each finding gives its failing case. Severity is high where a run or a
function fails, medium where a stated figure, budget or check does not hold,
and low where nothing fails yet. The fixes listed are not yet made, and a
figure given as an estimate was worked out by hand from the runs named.
Findings 2, 3, 4, 5 and 8 were fixed, 6 and 7 in the scripts, and 1 is
covered by the bench while its counter stays as it is, as noted in their
rows.

3.1 Sampling Array
------------------

The array was traced cycle by cycle from the row tile request in the lattice
fetch to the column sums in the accumulator. The traced pipeline agrees with
the sample row pipeline of the specification. The row tile of lattice row
v + 2 is addressed in the same slot of every frame, and the window, prefetch
and spill registers are never loaded while a pass still reads them. The
findings below concern the counter that reports the latency, the lane count
and the local burst limit.

.. list-table:: Sampling array findings
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - BANK_LATENCY subtracts a stamp taken two cycles before the lattice
       store loads, not in the cycle in which the banks take the address,
       so it reads 4, 5 and 6 in the pass cycles of every sample row
       whatever the bank path takes. A register added between the crossbar
       and the lattice store, with the fetch's load tags one stage longer
       to match, can keep every descriptor equal to the model while the
       responses take 7 cycles, and the bench still prints
       ``bank_read_latency_cycles`` 6.
     - medium
     - Take the stamp where the integral buffer registers a tile address
       into the banks and carry it with the rotated word, so that the
       counter measures the bank path, and a longer path then fails the
       bench's latency check.
     - the bench's bank latency monitor in every RTL run. The SRAM and clock
       gate models report each integral bank read and each load of the Haar
       response registers, and the bench counts every response from the
       cycle the banks take the row tile's address, failing above 6 cycles.
       ``FIGURE bank_read_latency_cycles`` now comes from the monitor. On an
       RTL copy with one more register between the crossbar and the
       describer (load tags one stage longer) every run failed with
       responses of 7 cycles while every descriptor matched and
       BANK_LATENCY still read 6. The counter itself is unchanged (RTL
       frozen), and gate-level runs leave the monitor out.
   * - 2
     - ``fex_stripe`` and ``fex_describer`` take LANES as a parameter, and
       the specification allows 4, 5 or 8, but the Haar buffer, the lanes'
       weights (sample 5c + k) and the accumulator's one column per cycle
       are built for five lanes. With LANES = 4 sample 5c + 4 of every
       column is never weighed and the descriptors are wrong without an
       error. With LANES = 8 the lane sources index past the five hold
       registers. The LANES register reports the parameter either way.
     - low
     - An elaboration check that stops for any LANES other than 5, and the
       specification's throughput section states that the array is built
       for five lanes.
     - ``scripts/check_lane_count.sh`` in CI, which elaborates the
       partition with Verilator at LANES = 5, 4 and 8 and requires the last two
       to stop on the describer's message (seen to fail on the RTL before
       the check). Fixed: ``fex_describer`` stops elaboration for any
       LANES other than 5, and the specification's throughput section
       states that the array is built for five lanes. The synthesized
       netlists of both levels are unchanged by it.
   * - 3
     - A size-21 keypoint is ready about 192 cycles before its deadline.
       With 80 cycles a keypoint, the k-th of several keypoints d columns
       apart starts about (80 - d) k cycles after it is ready. Four
       size-21 keypoints 10 columns apart in one row therefore stall the
       stream (the fourth misses by about 20 cycles in the bench's
       forecast), while the specification's deadline section states that
       five within about 190 columns pass and a sixth stops the stream for
       a few frames. That statement and finding 8 of section 1 held at
       LANES = 8. In run 033's sign-off bench, ``burst21`` puts six such
       keypoints 11 columns apart in stripe 0, with a forecast slack of
       -156 cycles and 39 stalled frames.
     - medium
     - State the limit for LANES = 5 in the deadline section and the
       budgets: three keypoints at the least spacing, and five when they
       are at least 32 columns apart, from 192 - (80 - d) k >= 0.
     - ``burst21``, whose stripe 2 now holds three size-21 keypoints two
       columns apart and five 34 columns apart and must hold no frame, and
       whose stripe 0 still stalls against the forecast. The limit stated
       in the fix was wrong: five keypoints 32 columns apart stalled two
       frames, and 33 apart one, whenever the first one's x was not a
       multiple of 4, because its spill tile takes one more frame. The
       deadline section and the budgets now state 34 columns, from
       184 - (80 - d) k >= 0. Bursts in several partitions at once are
       not run.

3.2 Port Closing and Reset Sequencing
-------------------------------------

The reset sequence was traced through ``fex_reset_sync``, ``fex_top`` and
the partition's boundary registers, for each pin falling and rising. Every
edge count of the specification's reset tables matches the RTL, and the
reset pins load only their synchronizers. Every ready and valid toward a
pin, and between the top and a partition, comes from flip-flops of its own
clock, so none moves between edges. The bench flags a move of
``pix_tready``, ``desc_tvalid`` or ``ring_out_valid`` off a rising edge of
its clock in every run. The finding below concerns the new copy of the core
port enable.

.. list-table:: Port closing and reset findings
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 4
     - The copy of the core port enable beside the descriptor ports stays
       apart from the original only because synthesis keeps
       ``u_core_reset`` as a module of its own. Equal flip-flops within one
       module are merged, and the four ``stripe_rst_stage_n`` and four
       ``stripe_rst_n`` copies are one flip-flop each in the top's placed
       netlist of run 033. Should the synthesis keep threshold rise above
       the size of ``fex_reset_sync``, the copy merges with the original
       and ``desc_tvalid`` is again driven from the reset synchronizer,
       which missed its 450 ps output budget by 21.5 ps at the slow corner
       in run 033's sign-off.
     - low
     - Give the copy a keep attribute, as the crossbar's select copies
       have. The per-partition reset vectors either get the same attribute
       or become one flip-flop each, which run 033 closes with 154 ps of
       setup slack to ``u_stripe0``.
     - the top's sign-off output timing of ``desc_tvalid``, and the top's
       floorplan stage, which stops when no cell matches the copy's name
       (seen to stop on a misspelled pattern). Fixed: the copy has a keep
       attribute, and the per-partition reset vectors are one flip-flop
       each in the RTL. The top's synthesized netlist keeps the copy.

3.3 Clock Trunks
----------------

The trunks and delay chain of ``flow/pnr/top_clock.tcl`` and the root
buffer step of ``flow/pnr/clock_tree.tcl`` were read with both levels'
settings and the view writer in ``flow/pnr/abstract.tcl``. The trunk tree
is balanced. Its nodes stand at the midpoints of equally spaced partition
pins, and run 033's tree stage reached the four ``clk`` pins within 1.4 ps
of each other. The first finding was confirmed by an OpenROAD query of the
partition's tree database of run 031, which run 032 took over.

.. list-table:: Clock trunk findings
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 5
     - The root buffer step needs exactly one load on each clock port, but
       the tree builder gives the partition's ``clk`` two: the root of the
       clock gate tree (``clkbuf_0_clk``) and a chain of five delay buffers
       in front of the register tree (``delaybuf_20_clk`` on). The step
       stops with "clk drives 2 loads, not one root buffer", so the
       partition's tree stage of run 035 stops unless its tree comes out
       otherwise. ``ring_clk`` has one load.
     - high
     - Move every load of the port net beside the pin, or put one root
       buffer at the pin that drives them all, and keep the check of a
       single load after that.
     - the partition's tree stage, which stops on it, in CI as well
       (``ci-scan`` builds the tree before it stitches the chains). Fixed
       before that stage ran: one root buffer at the pin now drives every
       load of the port, and the tree stage of run 035 passed with it.
   * - 6
     - Each clock port drives the trunk and the register tree's delay chain
       apart, so no part of the clock paths of a path between the top and a
       partition is common, and pessimism removal gives nothing back. With
       the pins reached at about 381 ps (run 033's tree stage) and the
       partition's registers 359 ps after its pin (run 032), the top's
       registers are balanced to about 740 ps at the slow corner, and 5%
       derate on both sides costs about 74 ps of setup on every such path
       (estimate), with the same share of the fast corner's insertion in
       hold. The partition port budgets of the specification allow 50 ps
       for the offset between the trees and nothing for derate, and the
       specification does not describe the trunks at all.
     - medium
     - Feed the register tree's chain from the trunk's port leg, so that
       leg is common, count the derate of the rest in the partition port
       budgets, and describe the trunks and the chain in the
       specification's clocking section.
     - flat timing at both corners (``make flat-timing``) and the top's
       sign-off, after the top's next route. Fix made in the tree stage:
       one root buffer and trunk per clock feed both the partitions' pins
       and, through taps beside them, the top's register groups, so a
       top-to-partition path shares its clock path down to its tap. In the
       trials of run 038 pessimism removal gave back 18 ps of setup and
       30 ps of fast-corner hold on such paths. Flat timing not yet run.
   * - 7
     - ``top_clock.tcl`` balances with the slow corner's latency file
       only, although the fast corner's file is written beside its view.
       The trunk is mostly wire between repeaters 150 um apart and the
       chain is BUFx4 stages, so the two sides scale differently between
       corners, and the offset at the fast corner, where hold is signed
       off, is neither balanced nor reported.
     - low
     - Report the fast corner's offset from that corner's latency file and
       arrivals, and hold it to the 50 ps that the port budgets allow.
     - flat timing at the fast corner after the top's next route. Fix
       made: the top's tree stage loads both corners, reports the offset at
       each and stops beyond 50 ps (seen to stop with a fast latency file
       100 ps low). Trials of run 038: +1.0 to +2.4 ps at SS and +12.6 to
       +14.0 ps at FF.

3.4 Power-Up
------------

The power-up text of the specification's reset section was read as it stood
at the end of this review, with ``fex_reset_sync``, ``fex_top`` and the
bench's power-up task. Its edge counts match the RTL. Holding both pins for
eight edges of each clock puts each side of the configuration and status
crossings in reset before the other side leaves it, and the partitions'
logic in reset before either pin rises. The finding below concerns the
neighbours' part.

.. list-table:: Power-up findings
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 8
     - Until the port enables clear on the third edge, the specification
       requires the source to hold ``pix_tvalid`` low and the sink to hold
       ``desc_tready`` low. The interface description does not state this
       duty, and the bench's sink drives ``desc_tready`` high from the
       first ``clk`` edge. In a gate-level run whose flip-flops start at
       one, ``desc_valid`` and the port enable copy are both 1 before the
       third edge, so a beat of undefined data is taken, which the bench's
       checker ignores while ``rst_n`` is low. The case of the
       specification is never run.
     - low
     - State the neighbours' duty at power-up in the interface
       description's top ports section, and hold ``desc_tready`` low in the
       bench's power-up until the port enable has cleared.
     - the bench's power-up check in every run, which flags ``pix_tvalid``
       or ``desc_tready`` high on the first three ``clk`` edges and a beat
       taken on them. Fixed: the bench's power-up task holds both low until
       the port enable has cleared, and the interface description states
       the duty.

3.5 Scope
---------

The findings of this section rest on the files below, read in full unless
marked. Other RTL, the reference model and the remaining flow scripts were
not read for it.

.. list-table:: Files read
   :header-rows: 1
   :widths: 20 80

   * - Change
     - Files
   * - Sampling array
     - ``fex_describer.sv``, ``fex_lattice_fetch.sv``,
       ``fex_lattice_store.sv``, ``fex_sample_control.sv``,
       ``fex_haar_buffer.sv``, ``fex_haar_lane.sv``,
       ``fex_descriptor_accumulator.sv``, ``fex_keypoint_queue.sv``,
       ``fex_keypoint_link.sv``, ``fex_integral_buffer.sv``,
       ``fex_frame_control.sv``, and the bench's workload and forecast
       checks
   * - Ports and resets
     - ``fex_reset_sync.sv``, ``fex_top.sv``, ``fex_cfg_crossing.sv``,
       ``fex_stripe.sv`` (boundary registers), ``fex_pixel_dealer.sv`` (pin
       flip-flops and intake), the top's reset and crossing constraints,
       and the bench's reset tasks and port monitors
   * - Clock trunks
     - ``flow/pnr/top_clock.tcl``, ``flow/pnr/clock_tree.tcl``,
       ``flow/pnr/abstract.tcl`` (latency file), the route settings of both
       levels, and ``scripts/flat_timing.tcl`` (constraints it reads)
   * - Power-up
     - the specification's reset section, ``fex_reset_sync.sv``,
       ``fex_top.sv`` and the bench's power-up task
