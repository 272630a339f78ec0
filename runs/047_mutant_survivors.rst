.. ============================================================================
.. 047_mutant_survivors.rst : the partition's five mutant survivors traced again
.. ============================================================================

===================================
Run 047: Partition Mutant Survivors
===================================

The partition's lock, design, bench and mutants checks ran on the frozen RTL
with three jobs. The draw is the one recorded at the freeze, and so are its
five survivors. Each was traced again through the RTL and measured by probes
in a scratch copy of the RTL, which ran the eleven bench runs and was then
deleted. The probes changed no output, and every run passed with them. None
of the five can be caught by a test written from the specification, so the
bench is unchanged.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 164 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 731 s
   all:     96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

.. table:: Scores and bench time

   ======================  ===================  ===================
   Figure                  Before               After
   ======================  ===================  ===================
   all modules             29 of 30, 1 aside    29 of 30, 1 aside
   control logic           16 of 20             16 of 20
   bench runs in all       46 s                 46 s (no change)
   ======================  ===================  ===================

.. table:: Survivors

   ====  ==============================================  =========================================
   No.   Change                                          Finding
   ====  ==============================================  =========================================
   4     ``row_running`` loaded in every cycle           equivalent, since a report needs centre
         (``fex_suppression.sv:170``)                    column 31 to 224 and the write stays in
                                                         the centre's row up to column 227
   91    status copy loaded on every ring edge           not equivalent and without a test, since
         (``fex_status_crossing.sv:63``)                 the copy takes the design's values in
                                                         order, 0 to 2 ring cycles earlier
   98    ``address_read`` stuck at 1                     equivalent, since the extra loads of the
         (``fex_integral_buffer.sv:164``)                rotated word fall in cycles when no user
                                                         takes it
   101   ``detector_mask[1]`` stuck at 1                 equivalent, since the extra reads of bank
         (``fex_integral_buffer.sv:106``)                1 reach only free positions of a tile B
                                                         word
   105   reset value of the bank enables inverted        equivalent, since the extra accesses of a
         (``fex_integral_buffer.sv:126``)                core reset change only bank outputs and
                                                         one word of the interrupted group
   ====  ==============================================  =========================================

Survivor 4
==========

The mutant loads ``row_running`` alone, not the other row registers. Centre
column c is compared in the cycle after column c + 23 enters the detector,
and the write position then stands one or two words past that column's
word. The write leaves the row only when it reaches word 64, which is at
centre column 228 at the earliest, and kept centres end at 224. The probe
compared the mutant's register with the design's at every shift. In every
kept row of the eleven runs they first differ at column 228. In other rows
one or two shifts differ, at columns 74 to 83 just after a core reset, while
``row_keep`` is low and nothing is reported.

Survivor 91
===========

The mutant copies the held vector one ring edge after the core side takes
it, where the design waits for the synchronized request. The probe listed
every change of both copies. In all runs, the core resets of ``core_reset``
and ``ring_reset`` included, the mutant's copy took exactly the design's
values in the same order, with no value of its own, 0 to 2 ring cycles
earlier. Only the latency differs, and section 12.3 of the specification
bounds it nowhere, so the reason given under Known weaknesses in the README
stands.

Survivors 98, 101 and 105
=========================

The users of the rotated word take it only in the cycle after it loads from
their own access. Tile A reaches the detector in phase 2 of a word step, and
tile B with the row above reaches the detector and the generator in phase 3.
The lattice store selects points and spill lanes only in the cycle of
``tile_rdata_valid`` and loads zeros for a null tile. Loading the word in
the remaining cycles (98) is therefore unseen.

Tile A and the descriptor tiles read all sixteen banks. Tile B leaves two
banks idle, at positions 14 and 15, or 13 and 15 at write words 62 and 63.
The detector takes positions 0 to 11 of tile B, and the generator takes
position 13, or 14 at those two words, which is always the bank of the row
above. A read of bank 1 while the design leaves it idle (101) thus reaches
no user. The RTL's one-access assertion stops the first run of such a copy
at 1,003 ns, but mutant runs leave assertions out.

With the enables set during a core reset (105), every bank reads in every
reset cycle. In the first reset cycle a write that the last frame had
scheduled also lands, where the design drops it. The probe saw one such
write in each partition, in the first core reset of ``core_reset`` and of
``ring_reset``, each into a row of the interrupted group. The write restarts
at running row 0 after the reset, every row of the new group is written
before any user reads it, and no kept response or lattice reaches a row
before its group (row -1 at y = 31 is a null tile). The finding in the
record of the freeze (Run 022: Mutants at Freeze) said that no bank is
written during a core reset, which is wrong for that first cycle, though the
mutant stays equivalent.

Not checked
===========

The findings on 98 and 101 rest on reading the buffer, the detector, the
generator and the lattice store. No probe compared the words that each user
takes. The probes ran the eleven bench runs on one seed. The sign-off's
equivalence proof of each survivor ended at its time limit without a
verdict. The bench still takes 46 s against the 40 s of the sign-off's note.
