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
