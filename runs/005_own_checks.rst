.. ============================================================================
.. 005_own_checks.rst : the project's own checks on bad inputs
.. ============================================================================

==========================================
Own Checks: Each Seen Failing on Bad Input
==========================================

Every check that the project writes was run once on an input made bad on
purpose, and failed. The inputs were made under ``build/`` and are not kept.

.. list-table:: Checks on bad inputs
   :header-rows: 1
   :widths: 24 44 32

   * - Check
     - Bad input
     - Result
   * - ``make test-shapes`` (shape filter)
     - ``tests/cases/shape_filter/withdrawn_shape.sv``, which instantiates
       ``fakeram_256x128``
     - the filter stops with "fakeram_256x128 is withdrawn", so the target
       passes; with the case folder missing the target fails
   * - ``scripts/four_state.sh``
     - a top with an output flag that no reset clears
     - ``FOUR STATE FAIL cycle 40 pix_tready x``, exit 1; a missing source
       file also exits 1
   * - ``scripts/check_floorplan.tcl``
     - the placed partition as a DEF with one bank turned to R90, one bank
       swapped to ``fakeram_256x128`` and ``pix_valid`` moved to the east
       edge
     - six items failed, exit 1
   * - ``make check-floorplan-stripe-global``
     - the unlegalized global placement, and a copy with one bank mirrored
       to MX
     - exit 2, and three items failed
   * - ``make ci-place`` entry checks
     - a constraint naming a missing port, output delays removed (50
       unconstrained endpoints), a bank turned to R90 over its neighbour,
       and a tap cell left off the grid
     - each stopped the flow with exit 1
   * - ``scripts/write_design_json.py --check``
     - a design description that differs from the RTL file list
     - "stale", exit 1
   * - ``scripts/check_floorplan.tcl``, items ``slvt_share`` and
       ``outline_ratio``
     - the run 017 partition against a copy of the script with an SLVT
       limit of 10% and an outline of 1.0 to 1.2
     - "FAIL slvt_share 16.7% ... limit 10%", "FAIL outline_ratio ...
       1.36:1", exit 1
   * - ``scripts/flat_timing.tcl``
     - a top netlist that does not exist
     - "FLAT FAIL: /nonexistent.v missing", exit 1
   * - ``make scan-shift-stripe`` (``scripts/scan_shift.sh``)
     - a stitched partition with one SI moved to the QN ten flops earlier,
       one SI tied low, one flop moved to the other clock, one SE taken
       from another net, and a five-second time-out
     - "SCAN FAIL" with the broken chain, the flops on no chain, the mixed
       clocks, 193 unknown bits and "simulation timed out", exit 1 each
   * - ``scripts/four_state.sh``, ring port
     - the top with flopped port gating, judged from the ninth ``clk``
       cycle of reset
     - "FOUR STATE FAIL cycle 11 ring_out_valid x", exit 1; the run now
       judges ``ring_out_valid`` from the ninth ``ring_clk`` cycle
