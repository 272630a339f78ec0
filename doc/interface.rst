.. ============================================================================
.. interface.rst : FEX ports, registers and ordering rules
.. ============================================================================

================================
FEX Feature Extractor: Interface
================================

1. Top Ports
============

The ports of ``fex_top`` are grouped by interface. The pixel and descriptor
streams follow AXI4-Stream, and a transfer happens on a rising edge of
``clk`` with valid and ready both high.

.. table:: fex_top ports

   ====================  =====  ======  ==========  ==========================================
   Port                  Dir    Width   Clock       Function
   ====================  =====  ======  ==========  ==========================================
   ``clk``               in     1                   core clock, 1.0 GHz
   ``rst_n``             in     1       async       core reset, active low
   ``ring_clk``          in     1                   ring clock, 250 MHz
   ``ring_rst_n``        in     1       async       ring reset, active low
   ``pix_tdata``         in     64      clk         eight pixels, bits 7:0 leftmost
   ``pix_tvalid``        in     1       clk         beat valid
   ``pix_tready``        out    1       clk         beat accepted when valid
   ``pix_tlast``         in     1       clk         last beat of a group row
   ``pix_tuser``         in     1       clk         first beat of a group
   ``desc_tdata``        out    128     clk         descriptor beat
   ``desc_tvalid``       out    1       clk         beat valid
   ``desc_tready``       in     1       clk         beat accepted when valid
   ``desc_tlast``        out    1       clk         last of the five beats of a descriptor
   ``ring_in_data``      in     8       ring_clk    ring byte in
   ``ring_in_valid``     in     1       ring_clk    ring byte valid
   ``ring_out_data``     out    8       ring_clk    ring byte out
   ``ring_out_valid``    out    1       ring_clk    ring byte valid
   ``scan_en``           in     1                   shift enable, also clock-gate test enable
   ``scan_in``           in     18      both        chain inputs, shift mode only
   ``scan_out``          out    18      both        chain outputs, shift mode only
   ====================  =====  ======  ==========  ==========================================

``pix_tready``, ``desc_tvalid`` and ``ring_out_valid`` are formed from
flip-flops of their own clock and change only on its rising edge. No output
depends combinationally on ``rst_n`` or ``ring_rst_n``. When a reset pin
falls, each of the three closes on an edge of its own clock before the logic
behind it enters reset, and transfers on the edges before complete normally.
It opens again after that logic has left reset, and ``pix_tready`` only once
the refreshed configuration has been captured (specification, sections 2 and
12.3). ``pix_tready`` does not depend on ``pix_tvalid`` in the same cycle.
Once ``desc_tvalid`` is high it stays high, with ``desc_tdata`` and
``desc_tlast`` unchanged, until the beat is accepted or a core reset closes
the port.

At power-up the source holds ``pix_tvalid`` low and the sink holds
``desc_tready`` low until the core port enable has cleared on the third rising
edge of ``clk`` (specification, section 2). Until then ``pix_tready`` and
``desc_tvalid`` are undefined, and a beat taken on those edges would carry
undefined data.

Scan chains 0 to 15 pass through the partitions (chain 4 j + c is chain c of
``u_stripe`` j), chain 16 holds the top's ``clk`` flip-flops and chain 17 its
``ring_clk`` flip-flops. Chains 3, 7, 11, 15 and 17 are the ``ring_clk``
chains. In functional mode ``scan_en`` is 0 and ``scan_out`` is not defined.

2. Partition Ports
==================

Every port of ``fex_stripe`` is driven from a flip-flop and captured into a
flip-flop on the other side of the boundary.

.. table:: fex_stripe ports

   ====================  =====  ======  ==========  ==========================================
   Port                  Dir    Width   Clock       Function
   ====================  =====  ======  ==========  ==========================================
   ``clk``               in     1                   core clock
   ``rst_n``             in     1       clk         synchronous core reset, active low
   ``ring_clk``          in     1                   ring clock
   ``ring_rst_n``        in     1       ring_clk    synchronous ring reset, active low
   ``pix_valid``         in     1       clk         pixel beat valid
   ``pix_data``          in     64      clk         eight pixels, bits 7:0 leftmost
   ``pix_first``         in     1       clk         first beat of a group (row 0, beat 0)
   ``pix_thresh``        in     15      clk         THRESH of the group, with ``pix_first``
   ``pix_height``        in     12      clk         HEIGHT of the group, with ``pix_first``
   ``pix_credit``        out    1       clk         one pulse for each beat taken from the FIFO
   ``kpt_valid``         out    1       clk         keypoint beat valid
   ``kpt_data``          out    40      clk         two 20-bit signed values
   ``kpt_info``          out    8       clk         header byte on beats 0 to 5
   ``kpt_last``          out    1       clk         beat 31 of a record
   ``kpt_credit``        in     1       clk         one pulse for each beat freed at the top
   ``ring_in_data``      in     8       ring_clk    ring byte in
   ``ring_in_valid``     in     1       ring_clk    ring byte valid
   ``ring_out_data``     out    8       ring_clk    ring byte out
   ``ring_out_valid``    out    1       ring_clk    ring byte valid
   ``scan_en``           in     1                   shift enable
   ``scan_in``           in     4       both        chains 0 to 2 on clk, chain 3 on ring_clk
   ``scan_out``          out    4       both        chain outputs
   ====================  =====  ======  ==========  ==========================================

The pixel FIFO of a partition holds four beats, and the dealer starts with
four credits for each partition. The link buffer at the top holds eight
beats, and each partition starts with eight credits.

3. Registers
============

Registers are 16 bits wide and are reached through the ring (specification,
section 12). Bits not listed read 0.

The top node (hop 0) holds the configuration and the descriptor count.

.. table:: Top node registers

   =======  ==============  ======  ========  ============================================
   Address  Name            Access  Reset     Content
   =======  ==============  ======  ========  ============================================
   0x00     IDENT           RO      0xFE01    block identifier
   0x01     THRESH          RW      0x0200    bits 14:0, response threshold
   0x02     HEIGHT          RW      0x0100    bits 11:0, rows per group (H)
   0x03     DESC_COUNT      RO      0x0000    descriptors sent on ``desc``, modulo 2^16
   =======  ==============  ======  ========  ============================================

DESC_COUNT is kept in the ``clk`` domain and copied like the partition
counters.

Each partition node (hops 1 to 4, in stripe order) holds the status of its
stripe. Its counters are kept in the ``clk`` domain, cleared by a core
reset, and copied to the ring domain continuously. A read returns the
counter as it stood at most 12 ``ring_clk`` cycles before byte 0 of the
request entered ``ring_in``. From the fall of ``rst_n`` until 12 ``ring_clk``
cycles after it rises, the value read is undefined. A ring reset clears the
copies until the next refresh.

.. table:: Partition node registers

   =======  ==============  ======  ========  ============================================
   Address  Name            Access  Reset     Content
   =======  ==============  ======  ========  ============================================
   0x00     LANES           RO      LANES     sampling lanes of the partition
   0x01     KPT_COUNT       RO      0x0000    keypoints sent on the link, modulo 2^16
   0x02     KPT_CYCLES      RO      0x0000    cycles from the first to the last sample of
                                              the last keypoint, both counted
   0x03     BANK_LATENCY    RO      0x0000    longest bank address to Haar response
                                              latency seen, in cycles
   0x04     STALL_CYCLES    RO      0x0000    frames in which the queue, a queued keypoint's
                                              deadline or the active keypoint's guard held a
                                              word step, modulo 2^16
   0x05     QUEUE_PEAK      RO      0x0000    largest keypoint queue occupancy (0 to 16),
                                              how near 16 a full queue comes is free
   =======  ==============  ======  ========  ============================================

4. Requests That Meet
=====================

Each place where two requests can meet on one address or resource has a fixed
outcome.

.. table:: Outcomes

   ==================================  =========================================================
   Meeting                             Outcome
   ==================================  =========================================================
   Integral bank slots                 Never meet. The slot frame gives every bank at most one
                                       access per cycle (specification, section 5.2).
   Response line banks                 Never meet. A bank is read or written in a cycle.
   Keypoint queue full and dequeue     A keypoint reported in the cycle an entry leaves is
                                       queued. Word steps stop early enough that a report
                                       never finds the queue full.
   Deadline stall and new keypoint     A keypoint reported during a deadline stall is queued.
                                       The stall ends when the oldest row of the keypoint that
                                       caused it has been read.
   Readiness and deadline              A keypoint that is not ready and whose deadline is
                                       reached cannot occur, because readiness needs at most
                                       row y + 31 and the deadline is row y + 32 or later.
   Link credits                        A partition sends a beat only with a credit. A credit
                                       and a beat in one cycle leave the count unchanged.
   Descriptor buffer full              The normalizer starts pass two only with a free entry.
                                       Records wait in the links meanwhile.
   Buffer write and output read        A write to a bank and a read of it in one cycle: the
                                       write goes first and the read is issued in the next
                                       free cycle.
   Ring packets                        Never meet. Nodes rewrite packets in place.
   Configuration capture and group     A capture in the cycle of a ``pix_tuser`` beat takes
   start                               effect at the next group. The beat carries the captured
                                       copy as it stood before that cycle. A write to THRESH
                                       or HEIGHT applies to every group whose ``pix_tuser``
                                       beat is taken after the write's reply has left
                                       ``ring_out``, and to no group whose ``pix_tuser`` beat
                                       was taken before byte 0 of the write entered
                                       ``ring_in``.
   Ring write and capture handshake    A write during a handshake is captured by the next
                                       handshake, which starts when the current one ends.
   ==================================  =========================================================
