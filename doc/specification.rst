.. ============================================================================
.. specification.rst : FEX block specification
.. ============================================================================

=====================================
FEX Feature Extractor: Specification
=====================================

1. Design
=========

FEX finds upright SURF keypoints in 8-bit luma video and describes each of
them with 64 values. The detector follows the box-filter approximation of the
Hessian determinant, and the image is cut into overlapping vertical stripes
that are processed side by side, as in "A 470mV 2.7mW Feature
Extraction-Accelerator for Micro-Autonomous Vehicle Navigation in 28nm CMOS"
(ISSCC 2015, paper 9.7, detector and subsection scheme). The latch FIFOs of
that paper are not used. SRAM banks and flip-flop delay lines take their
place.

The block takes four pixels per cycle at 1.0 GHz. The top level (``fex_top``)
deals 256-column stripes, overlapped by 62 columns, to four identical
partitions (``fex_stripe``, instances ``u_stripe0`` to ``u_stripe3``). A
partition processes one pixel per cycle. It builds the integral image of its
stripe, computes the Hessian determinant at filter sizes 9, 15, 21 and 27,
keeps the 3x3x3 maxima at sizes 15 and 21, and samples Haar responses on a
20x20 grid around each keypoint. The top merges the four keypoint streams,
normalizes each descriptor to signed 8-bit values, buffers 256 descriptors and
sends them on a 128-bit AXI4-Stream. A register ring on its own clock reaches
the top and every partition.

The partition is hardened once and placed four times. The top instantiates it
with no parameter override, so the four copies are identical. The top fills
the stripe number into every descriptor header from the link that delivered
the keypoint.

All arithmetic below is exact integer arithmetic. ``>>`` on a signed value is
an arithmetic shift (floor division by a power of two). The reference model
(``model/fex_model.py``) implements this specification bit for bit.

2. Clocks, Resets and Modes
===========================

The block has two clocks, asynchronous to each other.

.. table:: Clocks

   ============  ==============  ==========  ========================================
   Clock         Functional      Shift       Domain
   ============  ==============  ==========  ========================================
   ``clk``       1.000 ns        10.0 ns     pixels, filters, descriptors, output
   ``ring_clk``  4.000 ns        10.0 ns     register ring, configuration registers
   ============  ==============  ==========  ========================================

Uncertainty is 30 ps for setup and 8 ps for hold on both clocks in both modes.
Setup is met at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and
fast corners.

The two modes are ``func`` and ``shift``. In ``shift`` mode ``scan_en`` is 1,
both clocks run at 100 MHz and every scan flip-flop shifts. A chain never
mixes clock domains. Clock gates are ICG cells behind a wrapper, with
``scan_en`` as test enable.

Resets are ``rst_n`` (core) and ``ring_rst_n`` (ring), both active low and
asynchronous at the top pins, and each is held low for at least eight cycles
of its clock. Each pin enters a two-flip-flop synchronizer in the top, which
drives two registers of the same clock: the port enable and the synchronous
reset of the logic. The top logic and the partitions' ``rst_n`` and
``ring_rst_n`` ports take this reset, and all four partitions leave reset on
the same cycle.

``pix_tready`` is gated by the core port enable, ``desc_tvalid`` by an equal
copy of it that stands by the descriptor ports at the east edge, and
``ring_out_valid`` by the ring port enable. Each therefore changes only on a
rising edge of its own clock, and no output depends combinationally on a
reset pin. When a pin falls, the port enable clears first and the logic enters reset one
edge later. When it rises, the logic leaves reset first and the port enable
sets one edge later. Edges are counted from the first rising edge of the
clock after the pin changes. A synchronizer may add one edge when the pin
changes close to an edge.

.. table:: Reset sequence

   ==============================  ============  =========  =========
   Register                        Clock         Pin falls  Pin rises
   ==============================  ============  =========  =========
   core port enable and its copy   ``clk``       3          4
   top core logic                  ``clk``       4          3
   partition ``rst_n``             ``clk``       6          5
   ring port enable                ``ring_clk``  3          4
   top ring logic, ``ring_rst_n``  ``ring_clk``  4          3
   ==============================  ============  =========  =========

Transfers on the edges before a port enable clears complete normally. The
ring has no ready signal: bytes on ``ring_in`` are taken from the fourth
rising edge of ``ring_clk`` after ``ring_rst_n`` rises.

At power-up every register holds an undefined value until its reset reaches
it. Both pins are low when power becomes stable and the pins count as
falling then, so the reset sequence above applies with edges counted from
the first rising edge of each clock. The pins stay low together until each
clock has had at least eight rising edges, which at the functional rates
means eight edges of ``ring_clk`` (about 32 of ``clk``). Either pin may then
rise first. The hold is longer than a reset in operation needs because each
handshake between the clocks (section 12.3) must find the other side in
reset before its own side leaves reset. A core released while the ring
still runs from its power-up values could capture an undefined
configuration and open ``pix_tready`` on it.

The top holds the partitions' reset ports low for at least the edges below.
A partition registers each reset port once, so its logic enters reset one
edge after the port falls.

.. table:: Reset ports at power-up

   ========================  ============  ==========  ===============  ==========
   Reset                     Clock         Low from    Low for at       Logic in
                                           edge        least (edges)    reset from
   ========================  ============  ==========  ===============  ==========
   ``rst_n`` pin             ``clk``       power-up    8 of each clock  4
   ``ring_rst_n`` pin        ``ring_clk``  power-up    8 of each clock  4
   partition ``rst_n``       ``clk``       6           7                7
   partition ``ring_rst_n``  ``ring_clk``  4           7                5
   ========================  ============  ==========  ===============  ==========

Until a port enable clears on the third edge of its clock, the ports that it
gates hold undefined values, but they still change only on rising edges of
that clock. The synchronizers assert reset on clock edges only. ASAP7 scan
flip-flops have no asynchronous reset, and a port enable cleared by the pin
itself would close ``pix_tready``, ``desc_tvalid`` or ``ring_out_valid``
between edges, towards a neighbour that may already be running. A running
neighbour therefore starts no transfer on the first three edges of each
clock, and the ports behave as listed below until the pins rise.

.. table:: Ports at power-up

   =====================================  ==============================  ==============================
   Port                                   Before its port enable clears   After it clears, until the
                                                                          pins rise
   =====================================  ==============================  ==============================
   ``pix_tready``, ``desc_tvalid``        undefined, moves only on        low
                                          ``clk`` edges
   ``ring_out_valid``                     undefined, moves only on        low
                                          ``ring_clk`` edges
   ``desc_tdata``, ``desc_tlast``         undefined                       undefined, read only with
                                                                          ``desc_tvalid``
   ``ring_out_data``                      undefined                       undefined, read only with
                                                                          ``ring_out_valid``
   ``pix_tvalid``                         held low by the source          ignored
   ``desc_tready``                        held low by the sink            ignored
   ``pix_tdata``, ``pix_tlast``,          ignored                         ignored
   ``pix_tuser``, ``ring_in_*``
   ``scan_en``                            held at 0                       held at 0
   ``scan_out``                           not defined                     not defined
   =====================================  ==============================  ==============================

A core reset alone clears the pixel path, filters, queues, normalizer,
descriptor buffer pointers and status counters of the ``clk`` domain, and the
descriptors in flight with them. The configuration registers live in the
ring domain and keep their values. After a core reset the core requests a
fresh copy of the configuration and holds ``pix_tready`` low until the copy
has been captured (section 12.3). If the ring is in reset as well, the copy
is taken after the ring has left reset. The first group after a core reset
therefore runs on the current values of the configuration registers, never
on their reset values.

A ring reset alone returns the configuration registers and the ring pipeline
to their reset values and does not affect the pixel path. The core keeps
running on the copy it captured last. A ring reset drops a pending capture
request, so no reset value is captured by the core unless a later write or
refresh request moves it.

3. Pixel Stream and Stripes
===========================

A beat of ``pix_tdata`` carries eight pixels. The pixel in bits 7:0 is the
leftmost. Pixels arrive in groups of four stripes. Within a group, row by
row, the beats of the four stripes are interleaved, so beat k of a group row
goes to stripe k mod 4, and a group row is 128 beats (32 beats per stripe).
The beat count k restarts at 0 after each beat with ``pix_tlast`` and at each
beat with ``pix_tuser``. ``pix_tuser`` marks the first beat of a group, and
``pix_tlast`` the last beat of each group row. A group is H rows, where H is
the HEIGHT register. The source must send exactly 128 beats per group row.
Every beat belongs to a group row. After any other beat the stripes stay out
of step until a core reset.

Stripe j of a frame starts at frame column 194 j, so neighbouring stripes
overlap by 62 columns. A partition sees its stripe as an image of 256 columns
(x = 0 to 255) and H rows (y = 0 to H-1), with y counted from the first row of
the group. Each group is an independent image: its integral image starts from
zero.

Keypoints are kept only at stripe columns 31 to 224 and rows 31 to H-32. The
kept columns of neighbouring stripes meet exactly (224 - 194 = 30), every
kept keypoint is reported and described within its own group, and no kept
response uses pixels of two groups. With H below 63 no keypoint is kept.

The configuration (THRESH and HEIGHT) that a group uses is the copy that is
active at its ``pix_tuser`` beat. The dealer sends it to all four partitions
with that beat, so every stripe of a group uses the same values.

A core reset in the middle of a group ends that group. Once ``pix_tready``
is high again the intake accepts beats and discards every beat up to the
next one with ``pix_tuser``, which starts a new group at beat 0 and row 0.
No keypoint of the interrupted group is reported, so the source may go on
sending the rest of it.

4. Integral Image
=================

For pixel p(y, x) of the current group, the integral value is

::

    I(y, x) = ( sum of p(r, c) for 0 <= r <= y and 0 <= c <= x ) mod 2^16

I(-1, x) = I(y, -1) = 0. A box sum over rows r0 to r1 and columns c0 to c1
is

::

    B(r0, r1, c0, c1) = ( I(r1, c1) - I(r0-1, c1) - I(r1, c0-1) + I(r0-1, c0-1) ) mod 2^16

and equals the exact pixel sum whenever that sum is below 2^16. Every box
used in sections 6 and 9 holds at most 153 pixels (a size-27 Dyy lobe of 17
by 9), and 153 x 255 = 39,015, so every box sum is exact.

The generator forms the row prefix sum of row y and adds I(y-1, x), read back
from the integral buffer (zero in row 0 of a group). Four adjacent values
(columns 4w to 4w+3) form word w of a row, with column 4w in bits 15:0.

5. Integral Buffer
==================

5.1 Bank map
------------

The buffer holds the 64 most recent rows in 16 single-port banks of 256 words
of 64 bits. Rows are numbered by a running row count R that does not restart
at a group. Word w (0 to 63) of row R is stored in bank (R + w) mod 16 at
address 4 (R mod 64) + (w div 16). Sixteen consecutive rows of one word, and
sixteen consecutive words of one row, fall in sixteen different banks. The
crossbar between banks and users is a 16-way rotation of 64-bit words and
completes in the read cycle.

5.2 Slot frame
--------------

Accesses follow a fixed frame of four cycles and never arbitrate. Let N be the
row being written and ww the word being written.

.. table:: Slot frame

   =====  ======  ==============================================================
   Phase  Banks   Access
   =====  ======  ==============================================================
   0      16      detector tile A: word wd of rows N-44 to N-29
   1      14      detector tile B: word wd of rows N-28 to N-17, write of row
                  N word ww, generator read of row N-1 word ww+2
   2      16      descriptor tile
   3      16      descriptor tile
   =====  ======  ==============================================================

Tile B uses banks (N + wd + 4) to (N + wd + 15) mod 16 and leaves four banks
free. The write and the generator read use banks (N + ww) and (N + ww + 1).
Positions are compared on the running word index 64 R + w, and the generator
read of word ww+2 of row N-1 is, for ww of 62 and 63, word ww-62 of row N.
The detector word wd runs zero or one word behind the write on that running
index. At a row turn the bank index of the running word steps by two, and
with a lag of zero or one the write and the generator read still fall in the
four free banks. A lag of two collides at every row turn.

A frame in which the pixel input holds the next four pixels, and neither the
keypoint queue nor a deadline holds the stream (section 8), is a word step: it
writes one word, reads the detector column and advances the detector and
suppression pipelines by four columns. Phases 2 and 3 serve the lattice fetch
in every frame, whether or not the frame is a word step. One word step per
frame is one pixel per cycle.

5.3 Descriptor tiles
--------------------

A descriptor tile reads 16 words (j = 0 to 15) at rows R0 + a j and words
W0 + b j (words mod 64 within their row), with (a, b) = (0, 1) for a row tile
and (3, 0) for a spill tile. Element j is in bank (R0 + W0 + (a + b) j) mod
16, and since a + b is 1 or 3, the 16 elements use 16 different banks. The
words are returned rotated by (R0 + W0) mod 16, so position p holds the word
of bank (R0 + W0 + p) mod 16. Element j of a row tile is at position j, and
element j of a spill tile at position 3 j mod 16, which the lattice store
takes by wiring.

6. Detector
===========

6.1 Box filters
---------------

The detector computes the response of row y = N - 30 while row N is written.
For filter size L in {9, 15, 21, 27}, let l = L / 3 and h = (L - 1) / 2 (h =
4, 7, 10, 13). With B as defined in section 4, the filter sums at (y, x) are

::

    Dyy = B(y-h, y-h+l-1, x-l+1, x+l-1) - 2 B(y-h+l, y+h-l, x-l+1, x+l-1) + B(y+h-l+1, y+h, x-l+1, x+l-1)

    Dxx = B(y-l+1, y+l-1, x-h, x-h+l-1) - 2 B(y-l+1, y+l-1, x-h+l, x+h-l) + B(y-l+1, y+l-1, x+h-l+1, x+h)

    Dxy = B(y-l, y-1, x-l, x-1) - B(y-l, y-1, x+1, x+l) - B(y+1, y+l, x-l, x-1) + B(y+1, y+l, x+1, x+l)

A Dyy lobe is 2l-1 columns wide and l rows tall, and the middle lobe rows
y-h+l to y+h-l are exactly l rows. Dxx is the transpose. The four Dxy lobes
are l by l, with a gap of one row and one column through the centre.

The rows that a size-27 response of row y needs are y-14 to y+13, which is
N-44 to N-17: the 28 rows of tiles A and B. Each column of those rows is read
once. The detector reduces the 28 values of a column to the column
differences that each size needs and delays those along short lines of
flip-flops, so no column is read twice.

6.2 Determinant
---------------

Each sum is scaled by a constant that approximates 16 / L^2:

.. table:: Scale constants

   ====  ======
   L     M_L
   ====  ======
   9     809
   15    291
   21    149
   27    90
   ====  ======

::

    Sxx = (Dxx * M_L) >> 12,  Syy = (Dyy * M_L) >> 12,  Sxy = (Dxy * M_L) >> 12

    det = Sxx * Syy - ((13 * Sxy * Sxy) >> 4)

The scaled sums fit 12-bit signed values, and 13/16 approximates the 0.81
weight of the mixed term. The Laplacian sign is lap = 1 when Dxx + Dyy < 0,
else 0.

6.3 Response
------------

The response of size L at (y, x) is a 16-bit field:

::

    resp = min(max(det >> 7, 0), 32767),  field = lap * 32768 + resp

A response of 0 is never a keypoint. Responses at columns or rows whose boxes
leave the stripe or the group are computed from whatever the buffer holds and
are never kept, since kept positions are at least 31 columns and rows from
every edge.

7. Response Lines and Suppression
=================================

Three banks of 256 words of 64 bits hold one response row each, a column per
address, with sizes 9, 15, 21 and 27 in bits 15:0, 31:16, 47:32 and 63:48.
They hold rows y-1 and y while row y+1 is produced, and the bank of row y-2
takes row y+1. Each bank is either read or written in a cycle.

A response of size L in {15, 21} at (y, x) is a keypoint when all of these
hold:

- 31 <= x <= 224 and 31 <= y <= H - 32,
- resp > THRESH,
- resp is greater than the resp of each of the 26 neighbours (y + dy, x + dx,
  size L') with dy, dx in {-1, 0, 1} and L' the size itself or the next size
  below or above, the centre excepted.

The comparison uses the 15-bit resp and ignores the Laplacian sign. Equal
neighbours suppress each other. Size 15 compares against 9, 15 and 21, and
size 21 against 15, 21 and 27. Sizes 15 and 21 cannot both be kept at one
(y, x), and two keypoints of one size are at least two columns apart.

Keypoints of row y are reported while row N = y + 31 is written, in order of
increasing x. A keypoint has scale s = 2 at size 15 and s = 3 at size 21.

8. Keypoint Queue and Deadlines
===============================

8.1 Queue
---------

Reported keypoints enter a queue of 16 entries and are described in queue
order. A keypoint is never dropped. Word steps stop while the queue cannot
take every keypoint that the suppression pipeline may still report, and
resume when an entry is freed.

8.2 Readiness
-------------

The lattice of a keypoint (section 9.1) spans rows y - 32 to y + 31 and
columns x - 32 to x + 31 at s = 3, and rows y - 21 to y + 21 and columns x -
21 to x + 21 at s = 2. A keypoint is ready once its newest lattice row has
been written up to word (x + 31) div 4 (s = 3) or (x + 21) div 4 (s = 2). The
lattice fetch starts a keypoint only when it is ready.

8.3 Deadlines
-------------

The oldest lattice row of a keypoint, row y - 32 (s = 3) or y - 21 (s = 2),
is overwritten by row y + 32 or y + 43. When the keypoint is queued it stores
a deadline: that row's running index and the word max(0, (x - 32) div 4) or
(x - 21) div 4, with floor division. A keypoint has met its deadline once the
first 16 words of its oldest lattice row have been read. Within one size the
deadlines follow queue order, so two comparators, on the oldest entry of each
size that has not met its deadline, stop word steps before the write reaches
either deadline.

The keypoint being described is guarded the same way. Its next unread
lattice row R is overwritten at row R + 64, word W0, and one comparator on
that position stops word steps while sampling waits for the link. The link
store holds two records, so the next keypoint is sampled while the previous
record waits for the merge, and a keypoint's row 0 is read only when the
store has room for the whole keypoint before it.

The spill word of the oldest row, at its right end, is overwritten 16 word
steps (64 cycles) after the deadline, and the lattice fetch reads it within
that time.

A size-21 keypoint at column x is ready 48 word steps before the write
reaches its deadline word (49 when x is a multiple of 4 or x = 31), since
word (x + 31) div 4 of row y + 31 and word max(0, (x - 32) div 4) of row
y + 32 lie that far apart on the running word index. The fetch sees the
keypoint in the frame after that word is written, which leaves 188 cycles
(192). With LANES = 5 a keypoint takes 80 cycles, so the k-th (k = 0, 1, 2
and on) of several size-21 keypoints d columns apart in one row starts about
(80 - d) k cycles after it is ready. When the first of them has a spill word
(x not a multiple of 4), its spill tile takes the prefetch slot of one more
frame. A burst is therefore described without a stall while
184 - (80 - d) k >= 0 for its last keypoint: three keypoints at the least
spacing of two columns, and five at least 34 columns apart. Five keypoints
32 or 33 columns apart stall the stream for one or two frames unless the
first one's x is a multiple of 4.

These limits hold while the top takes each record as it finishes. The merge
takes one record every 32 cycles, so bursts in more than two partitions at
once can pause sampling at band ends and stall sooner. A denser local burst
stops the stream until the queue has caught up (``burst21`` stalls 39 frames
on six keypoints 11 columns apart in stripe 0). The output is unchanged by
such a stall.

9. Descriptor
=============

9.1 Lattice
-----------

A keypoint at (y, x) with scale s has a lattice of 22 x 22 integral values

::

    P(j, i) = I(y - A + s j, x - A + s i),  j, i = 0 to 21

with A = 32 at s = 3 and A = 21 at s = 2. At s = 3 the lattice spans rows y-32
to y+31, which is exactly the 64-row buffer, and at y = 31 or x = 31 the first
lattice row or column is row or column -1, which reads as zero.

A lattice row spans 43 columns at s = 2 (at most 12 words) and 64 columns at
s = 3 (16 or 17 words). A row is read as one row tile of 16 words starting at
word W0 = max(0, floor((x - A) / 4)). At s = 3, when column x + 31 lies
beyond word W0 + 15 (x mod 4 not 0 and x above 31), the 17th word W0 + 16
(the spill word) is read in a spill tile together with the spill words of up
to 15 other lattice rows. The spill words of lattice rows 0 to 15 fall
in 16 different banks, because the row step of 3 is odd and the word is the
same. A keypoint needs 22 tiles at s = 2 and at most 24 at s = 3, which is 48
cycles at two tiles per frame.

9.2 Haar responses
------------------

Sample (v, u), with v, u = 0 to 19, uses lattice points j = v to v + 2 and i =
u to u + 2. With Q(j0, j1, i0, i1) = (P(j1, i1) - P(j0, i1) - P(j1, i0) +
P(j0, i0)) mod 2^16, the half-box sums of one sample are

::

    left   = Q(v, v+2, u,   u+1)      right  = Q(v, v+2, u+1, u+2)
    top    = Q(v, v+1, u,   u+2)      bottom = Q(v+1, v+2, u, u+2)

    dx = right - left,   dy = bottom - top

Each half box holds 2 s^2 pixels (at most 18), so the sums are exact and dx
and dy lie within +-4590.

The lattice store holds lattice rows v to v + 2 while sample row v is formed.
Neighbouring samples share lattice points, so the array first forms two
column differences for each lattice column i

::

    rise(i) = P(v+2, i) - P(v, i),   bend(i) = P(v+2, i) - 2 P(v+1, i) + P(v, i)

    dx = rise(u) - 2 rise(u+1) + rise(u+2),   dy = bend(u+2) - bend(u)

all modulo 2^14, which is exact for values within +-4590. A sample row is
formed in three passes. Pass p forms samples 7p to 7p + 6 (14 to 19 in pass
2) from lattice columns 7p to 7p + 8, and pass 0 takes lattice row v + 2
straight from the rotated word while the lattice store loads it. Rows 0 and
1 of a keypoint enter the lattice store from the prefetch rows one cycle
before it loads the keypoint's first row tile. The Haar response of a sample is the
register into which its pass loads dx and dy, a lane register or a hold or
queue register of the Haar buffer.

9.3 Gaussian weights
--------------------

The weight of sample (v, u) is G = (g[v] * g[u]) >> 8 with the table below,
which is round(256 exp(-(k - 9.5)^2 / (2 x 3.3^2))), a Gaussian of 3.3 s
measured in sample steps.

.. table:: Weight table g[k]

   =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
   k      0    1    2    3    4    5    6    7    8    9
   g[k]   4    9    19   37   64   101  146  192  231  253
   =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

g[19 - k] = g[k]. The weighted responses are

::

    wx = (dx * G) >> 6,   wy = (dy * G) >> 6

9.4 Accumulation
----------------

Sample (v, u) belongs to subregion q = 4 (v div 5) + (u div 5). The 64 values
are, for q = 0 to 15,

::

    value[4q] = sum of wx,  value[4q+1] = sum of wy,
    value[4q+2] = sum of |wx|,  value[4q+3] = sum of |wy|

over the 25 samples of subregion q. Each value fits a 20-bit signed number.

9.5 Throughput and latency
--------------------------

The weighting array has LANES lanes, each weighing one sample per cycle, so a
keypoint takes 400 / LANES cycles. 400 / LANES must be a whole number of at
least 48 cycles, the fetch time of the largest lattice, which allows 4, 5 or
8 lanes. The array is built for LANES = 5 (section 9.6). The Haar buffer, the
lanes' samples 5c + k and the accumulator's column order assume five lanes,
so elaboration stops for any other value.

From a bank address to a Haar response that uses the word takes at most six
cycles. The latency is counted for every response of every sample row, from
the address cycle of the tile that carries the newest lattice word the
response needs to the cycle its Haar response register loads, both cycles
counted. For every sample of row v that tile is the row tile of lattice row
v + 2, since rows v and v + 1 and the spill words are read before it.

A sample row passes the stages below, counted from the cycle in which the
banks take the address of the row tile of lattice row v + 2.

.. table:: Sample row pipeline

   =====  ====================================  =============================
   Cycle  Haar path                             Lanes and accumulation
   =====  ====================================  =============================
   0      bank address
   1      rotated word
   2      lattice store, rise and bend of
          pass 0 (columns 0 to 8)
   3      dx and dy of samples 0 to 6, rise     weights of samples 0 to 4
          and bend of pass 1 (columns 7 to 15)
   4      dx and dy of samples 7 to 13, rise    weighted samples 0 to 4
          and bend of pass 2 (columns 14 to
          21)
   5      dx and dy of samples 14 to 19         weighted samples 5 to 9, lane
                                                sum of 0 to 4
   6                                            weighted samples 10 to 14,
                                                lane sum of 5 to 9, column
                                                sums of 0 to 4
   7                                            weighted samples 15 to 19,
                                                lane sum of 10 to 14, column
                                                sums of 5 to 9
   8                                            lane sum of 15 to 19, column
                                                sums of 10 to 14
   9                                            column sums of 15 to 19
   =====  ====================================  =============================

Every Haar response therefore takes four to six cycles, and BANK_LATENCY
reads 6 once a sample row has been formed. The lanes weigh sample 5c + k in
lane k in cycle 4 + c (c = 0 to 3), and the column sums of the last sample
row of a band pass to the link store in cycles 6 to 9. None of these later
stages is part of the latency. The next sample row enters cycle 0 four
cycles later, so from the first sample cycle of row 0 (cycle 3) to the last
of row 19 (cycle 6 of that row) a keypoint takes 80 cycles (400 / LANES), both
cycles counted, as KPT_CYCLES holds them. A keypoint that pauses at a band
end while the link store is full (section 8.3) takes longer by the frames of
the pause.

The bench measures the latency in every RTL run, from the reads at the SRAM
models' ports to the loads at the Haar response registers' clock gates, and
fails above six cycles. Its sustained workload run measured the figures
below in all four partitions, at both levels (run 049).

.. table:: Latency and throughput against the plan

   ==========================================  ===========  ========
   Figure                                      Plan         Measured
   ==========================================  ===========  ========
   Bank address to Haar response (cycles)      at most 6    6
   Cycles per keypoint (KPT_CYCLES)            400 / LANES  80
   ==========================================  ===========  ========

9.6 Lane count
--------------

With LANES = 5 a sample row takes exactly one four-cycle frame, so the row
tile of lattice row v + 2 is read in the same phase of every frame. Rows 0
and 1 of the next keypoint and the spill tiles use the other descriptor slot
of each frame. The lane registers load samples 0 to 4 in cycle 3, 5 to 9 in
cycle 4, 10 to 14 in cycle 5 and 15 to 19 in cycle 6. Samples 5 and 6, 10 to
13 and 15 to 19 wait one cycle in the hold and queue registers, and the next
sample row loads the lane registers from cycle 7 at the earliest.

With LANES = 4 or 8 a sample row takes 5 or 2.5 cycles, which drifts against
the frame, and some rows would wait up to two cycles for a slot. A keypoint
takes 80 cycles, well within the 143 cycles per keypoint of the stall-free
density of seven per thousand pixels.

Three passes of seven samples need about a third of the adders that a whole
row at once would need. Pass 0 starts from the rotated word rather than the
lattice store, which keeps the last pass within six cycles.

10. Keypoint Link
=================

A partition sends each described keypoint to the top as 32 beats of two
values, value 2b in ``kpt_data[19:0]`` and value 2b + 1 in ``kpt_data[39:20]``
of beat b, with ``kpt_last`` on beat 31. The header bytes ride on
``kpt_info`` in beats 0 to 5, and ``kpt_info`` is 0 in beats 6 to 31.

.. table:: Header bytes on kpt_info

   ====  ==================================================================
   Beat  Content
   ====  ==================================================================
   0     x[7:0]
   1     y[7:0]
   2     bits 3:0 y[11:8], bit 6 lap, bit 7 size (1 for 21), bits 5:4 zero
   3     resp[7:0]
   4     bits 6:0 resp[14:8], bit 7 zero
   5     group[7:0], the count of groups started since reset, modulo 256,
         with the first group 0
   ====  ==================================================================

The link uses credits. The top holds an eight-beat buffer for each link and
returns one ``kpt_credit`` pulse for each beat that leaves it. A partition
starts with eight credits after reset and sends a beat only with a credit.

11. Top
=======

11.1 Merge
----------

The merge takes whole records from the four links in round-robin order,
starting after the link it served last, and never interleaves two records.
The order of descriptors within one stripe is the order of its keypoint
queue. The order between stripes is free.

11.2 Normalizer
---------------

The normalizer takes two values per cycle. Pass one forms

::

    S = sum of value[i]^2 over i = 0 to 63

If S is 0, all 64 outputs are 0. Otherwise, with b the bit length of S (the
smallest b with S < 2^b),

::

    t  = ceil((b - 24) / 2)          (may be negative)
    S' = S >> 2t when t >= 0, else S << -2t          (2^22 <= S' < 2^24)
    q  = floor(sqrt(S'))             (2^11 <= q < 2^12)
    R  = floor(2^24 / q)
    out[i] = clamp((value[i] * 127 * R + 2^(23+t)) >> (24 + t), -127, 127)

Pass two forms two outputs per cycle, 32 cycles for a keypoint. A ping-pong
store holds two descriptors, so pass one of one keypoint overlaps pass two of
the one before.

11.3 Descriptor buffer and output
---------------------------------

Normalized descriptors wait in a buffer of 256 entries: values 0 to 31 in one
256x256 bank and values 32 to 63 in the other, at the same address, with
value 32k + i in bits 8i+7 to 8i of its bank. The header of each entry is in
a 256x64 bank. When the buffer is full, the normalizer stops, the link
credits stop and the partitions stop sampling.

Each descriptor leaves as five beats of ``desc_tdata``:

.. table:: Output beats

   ====  ================================================================
   Beat  Content
   ====  ================================================================
   0     header in bits 63:0, bits 127:64 zero
   1     out[0] to out[15], out[i] in bits 8i+7 to 8i
   2     out[16] to out[31]
   3     out[32] to out[47]
   4     out[48] to out[63], with ``desc_tlast``
   ====  ================================================================

.. table:: Header

   ======  ========  ========================================================
   Bits    Field     Content
   ======  ========  ========================================================
   7:0     x         stripe column of the keypoint
   19:8    y         row of the keypoint within its group
   21:20   stripe    partition that found it (0 to 3, west to east)
   22      size      0 for size 15 (s = 2), 1 for size 21 (s = 3)
   23      lap       Laplacian sign, 1 when Dxx + Dyy < 0
   38:24   resp      response (section 6.3)
   39      zero
   47:40   group     group count of the stripe, modulo 256
   63:48   zero
   ======  ========  ========================================================

12. Register Ring
=================

12.1 Ring
---------

The ring runs on ``ring_clk``. Bytes pass, one per cycle with valid, from
``ring_in`` through the top node (hop 0) and the partitions in stripe order
(hops 1 to 4) to ``ring_out``. Each node delays the stream by a fixed number
of cycles and may rewrite a packet as it passes, so packets never meet or
reorder. A packet is four valid bytes, and idle cycles may fall between them.

.. table:: Packet

   ====  ==================================================================
   Byte  Content
   ====  ==================================================================
   0     bits 7:6 op, bits 5:3 zero, bits 2:0 hop
   1     register address
   2     data[7:0]
   3     data[15:8]
   ====  ==================================================================

.. table:: Operations

   ====  ============  ======================================================
   op    Name          Action
   ====  ============  ======================================================
   00    write         the node at hop 0 writes data and passes the packet on
                       as op 11; others decrement hop and pass it on
   01    read          the node at hop 0 replaces data with the register and
                       passes the packet on as op 10; others decrement hop
   10    read reply    passed on unchanged
   11    write reply   passed on unchanged
   ====  ============  ======================================================

A request with a hop of 5 or more leaves the ring with its hop reduced by 5
and its op unchanged. A node counts bytes modulo 4 from its ring reset, so a
host must send whole packets. Writes to read-only registers and reads of
unlisted addresses are answered and change nothing (reads return 0).

12.2 Registers
--------------

The registers are listed in the interface description. The top node holds
the configuration (THRESH, HEIGHT) and the descriptor count. Each partition
node holds the status counters of its stripe.

12.3 Configuration crossing
---------------------------

Configuration crosses from ``ring_clk`` to ``clk`` by a four-phase request and
acknowledge. After a write to THRESH or HEIGHT, the ring side holds the
register vector steady and raises the request. The core captures the vector
only on a rising synchronized request, then raises the acknowledge. The ring
side drops the request on the synchronized acknowledge, and the core drops
the acknowledge when the request falls. A write that arrives during a
handshake raises a new request after it. A ring reset drops the request
without a capture.

A core reset raises a refresh request, which the core holds until it
captures a vector after the release. The ring side answers it with a request
carrying its current vector, once the ring is out of reset and no handshake
is in progress. The acknowledge is held high through a core reset, so a
request raised before the release ends without a capture and the refresh
follows it. The capture that clears the refresh request opens the pixel
intake. With ``clk`` at 1.0 GHz, ``ring_clk`` at 250 MHz, the ring out of
reset and no handshake in progress, ``pix_tready`` rises 15 to 25 ``clk``
edges after ``rst_n`` rises.

The captured vector becomes active at the next ``pix_tuser`` beat. Status
counters cross from ``clk`` to ``ring_clk`` by the same handshake, refreshed
continuously. Each crossing has a two-flip-flop synchronizer on the request
and on the acknowledge, and the held vector is bounded by one core period.

13. Memories
============

Every memory is a single-port kit macro behind a project wrapper.

.. table:: Memories

   ============  ===============  =====================  =====  =====
   Level         Use              Macro                  Count  Total
   ============  ===============  =====================  =====  =====
   fex_stripe    integral rows    ``fakeram_256x64``     16     64
   fex_stripe    response lines   ``fakeram_256x64``     3      12
   fex_top       descriptors      ``fakeram7_256x256``   2      2
   fex_top       headers          ``fakeram_256x64``     1      1
   ============  ===============  =====================  =====  =====

The memory release withdraws the 256x128 shape. The shape filter
(``scripts/sram_shapes.py``) lists the shapes of the installed kit, removes
the withdrawn ones and stops the build when the RTL names a shape outside the
list.

14. Floorplan
=============

14.1 Partition
--------------

The partition holds 19 macros of 16.72 x 42.0 um (13,343 um2). The 16
integral banks form two rows of eight along the north and south edges. Each
row is four back-to-back pairs, one macro unrotated (R0) and one mirrored
(MY), whose west-edge pins face each other across one 8 um channel. That
channel also holds the hold buffers of the SRAM inputs. The crossbar, the
detector and the sampling array fill the middle band between the bank rows,
so the wires from every bank to the rotation stay within half the partition
height. The three response-line macros stand at the east end beside the
detector and the suppression logic. The partition pins sit on the north edge,
through a gap in the north bank row.

Signals and power use M1 to M6. M1 and M2 carry the rails, M5 and M6 the
straps, and the supply pins are on M6 for the top to reach. The static drop
inside the partition is held to 1.5% of the supply, from its M6 pins.

14.2 Top
--------

The top is a rectangle of about 3.5:1. The four partitions stand in a row
along the south edge in stripe order, west to east, with plain channels of at
most 12 um between them. The north band holds the pixel intake at the west
end near the pixel pins, the pixel fan-out along the band, the merge above
the middle partitions, and the normalizer, the descriptor buffer and the
packer at the east end near the descriptor pins. The two 256x256 macros
(33.25 x 84.0 um) stand unrotated in that band. The ring pins are on the
south edge in the channels, and the clock, reset and test pins on the north
edge.

The top routes signals on M1 to M7 and power on M8 and M9, with vias from M7
down to the partition straps. Its own static drop is held to 1.5% of the
supply, so that the drops of both levels add up to at most 3%.

15. Budgets
===========

The main figures of the design follow from the requirements as below.

.. table:: Derived budgets

   ===============================  ================  ============================================
   Item                             Budget            Derivation
   ===============================  ================  ============================================
   Pixel rate                       4 px per cycle    four partitions at one pixel per cycle
   Camera load                      2.53 Gpx/s, 63%   8 x 8 Mpx x 30 fps x 256/194
   Partition keypoint time          400 / LANES       one sample per lane per cycle
   Top keypoint time                32 cycles         64 values at two per cycle
   Top keypoint rate                7.8 per 1000 px   1000 / 32 per 4000 pixels
   Stall-free density               7 per 1000 px     per stripe, below 7.8 with margin, counted
                                                      over the pixels of a group's kept rows
                                                      (31 to H-32), spread along them within
                                                      the burst limits of section 8.3
   Bank address to Haar response    6 cycles          section 9.5
   Local size-21 burst              3 at 2 columns,   184 - (80 - d) k >= 0, section 8.3
                                    5 at 34 columns
   Pixel pin to first flip-flop     320 ps            1000 - 650 - 30
   Descriptor pin to flip-flop      520 ps            1000 - 450 - 30
   Ring pin to flip-flop            2170 ps           4000 - 1800 - 30
   Static IR drop                   1.5% per level    3% shared by top and partition
   SLVT share                       28% of cells      per level
   ===============================  ================  ============================================

The partition holds about 8,000 scan flip-flops at 0.36 um2 each, so its
cells need about 5,100 um2, taps about 150 um2, and the hold buffers of about
1,400 SRAM inputs (about 2,800 cells) about 250 um2. With the 13,343 um2 of
macros that is about 18,800 um2, and at 52% utilization the core is about
36,000 um2 (about 222 x 162 um). The outline is fixed at RTL freeze from the
measured cell area. Four partitions of 222 um and three channels of 12 um
give 924 um, and with the north band of 96 um the top is about 936 x 262 um.
The frozen netlist holds 77,717 cells, nearly three times the estimate,
and 12,867 um2 once placed with its scan flip-flops and taps, so the core is
50,419 um2 and its die 253.2 x 203.0 um at an aspect ratio of 1.26, which
keeps the top near 3.5:1 (about 1,050 x 302 um).

15.1 Partition port budgets
---------------------------

Every functional port of the partition is registered on both sides of the
boundary, so each port path is one register-to-register path shared by the
two levels. The top is given 700 ps of the 1000 ps core period and the
partition keeps 270 ps, with 30 ps of setup uncertainty. The top's share
covers its own register, up to about 250 um of wire in the north band and
the drop into the partition. Such a route (a DFFHQNx2 and three BUFx4 over
280 um of M4 and M5 at the platform's RC, slow corner, 5% derate) reaches the
partition pin after 290 ps in LVT and 370 ps in RVT, and with 50 ps for the
offset between the two clock trees the top needs up to 420 ps. The partition
needs 60 to 80 ps for an input buffer, the wire to its port register and that
register's setup, or for the clock-to-output and the output buffer. Ring
ports split the 4000 ps ring period the same way (3700 ps outside). The
partition's scan ports are given 5000 ps outside, half the shift period.
The core inputs (``pix_*``, ``rst_n`` and ``kpt_credit``) have a minimum
delay of 40 ps. The top launches each of them from its own register and
reaches the partition through at least one repeater, and its hold check
against the partition's timing view holds it to that. Without this share the
partition's hold repair put up to eight buffers on each input, since its tree
clocks the input registers up to 50 ps after the registers' mean arrival,
and those buffers broke setup at the slow corner (run 017). Ring inputs and
every output have a minimum delay of zero.
