.. ============================================================================
.. 022_mutants.rst : mutant draws after the RTL freeze
.. ============================================================================

==========================
Run 022: Mutants at Freeze
==========================

The three-pass sampling array and the flopped reset ports changed both
levels' mutant draws. The partition's draw stayed at 27 of 30 and 16 of 20
control mutants. The whole block's draw fell to 25 of 30, below the limit
of 85%, with two new survivors.

.. table:: Survivors of the whole block's draw

   ====  ==============================================  =========================================
   No.   Change                                          Finding
   ====  ==============================================  =========================================
   0     size 9, bit 3 of a sum of multiples of 32       equivalent: that bit is always 0
         stuck at 0 (``fex_detector_size.sv:167``)
   3     ``detector_index < 12`` stuck at 1              adds reads of banks 14 and 15 whose words
         (``fex_integral_buffer.sv:106``)                no output uses; only the RTL's one-access
                                                         assertion, which mutant runs leave out,
                                                         sees it
   21    stripe 1's credit taken on stripe 3's beats     equivalent under the stream rules: with
         (``fex_pixel_dealer.sv:177``)                   128 beats a row and ``pix_tuser`` only at
                                                         a row start, both stripes have had the
                                                         same number of beats at stripe 1's turn
   23    KPT_CYCLES bit 11 stuck at 0                    not equivalent: a keypoint paused for
         (``fex_sample_control.sv:118``)                 2,048 cycles or more by a full record
                                                         store sets it; no run holds the stream
                                                         that long in mid-keypoint, so it stays
                                                         a survivor without a test
   29    ``centre_candidate`` inverted in stripe 1       caught now, see below
         (``fex_response_lines.sv:122``)
   ====  ==============================================  =========================================

Survivor 29 showed a hole in the bench. The candidate flag feeds only the
queue's estimate of reports still to come, so inverting it changes no
keypoint; the stream just stops a few frames early. With the flag inverted
in every stripe of an RTL copy, all eleven runs passed, and ``queue_full``
held 685 frames against 657. The ``mixed21`` run now adds a row of 13
size-15 keypoints 12 columns apart in stripes 1 and 3, whose forecast queue
peak is 11 of 16 with 2,208 cycles of deadline slack, and requires those
stripes to hold no frame. The design holds none, and the mutant holds two in
each. The rule rests on the queue's present margin: with 14 such keypoints
the design itself holds two frames.

.. table:: Scores

   ===============  ==================  ==================
   Draw             Before              After
   ===============  ==================  ==================
   partition        27 of 30, 16 of 20  27 of 30, 16 of 20
   whole block      25 of 30, 19 of 20  26 of 30, 19 of 20
   ===============  ==================  ==================

The partition's survivors are 4, 14 and 28 of the main draw and 91, 98, 101
and 105 of the control draw. Survivor 28 (``box_stamp`` bit 2 in the sample
control) lowers some bank latencies but not the largest, which is all that
BANK_LATENCY keeps. Control survivor 109 of the whole block (``beat_valid``
stuck at 1 in a pixel input entry's load) was not examined.
