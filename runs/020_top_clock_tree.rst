.. ============================================================================
.. 020_top_clock_tree.rst : first clock tree of the top level
.. ============================================================================

=================================
Run 020: First Top Clock Tree
=================================

Run 020 took the top with the flopped reset ports through synthesis,
placement, the tree and the chains. The partition's views came from the
tree stage of run 017 (clock tree built, wires estimated), since no routed
partition existed. An earlier trial on views written from the placed
partition had shown why a placed view cannot serve: its clock tree path was
4,580 ps, the delay of the unbuffered clock net, and the tree builder
delayed the top's registers by 10.7 ns to match it.

With the tree-stage views the partition's clock tree path is 503 ps at the
slow corner. The top placed at 955.6 x 267.8 um (3.57:1), but setup after
placement fell to -80.7 ps (TNS -168 ps), where run 013 on placed views had
+4.6 ps: each partition output now arrives after the partition's own tree.

The tree failed. The tree builder put the 107 clock gates and the four
partitions on one macro tree, clustered four at a time over up to 460 um
(average sink wire 608 um), and then delayed the register tree to match the
macro tree's arrival plus the partitions' insertion delay:

.. code-block:: text

   1198.85 source latency u_dealer/stripe_valid[3]$_SDFF_PN0_/CLK ^
   -493.79 target latency u_stripe3/clk ^
   -1374.15 target latency g_link[3].u_link_buffer/beat[27]$_DFF_P_/CLK ^
   cts before repair SS: setup worst -322.0 TNS -39730.8, hold worst -366.2 ps

The run was stopped before repair. The top needs a tree of its own design:
the partitions' clock pins fed from a trunk early enough for their 0.5 ns
of insertion delay, and the clock gates kept on the register tree, so that
the register tree is not delayed to the macro tree's arrival. Routing,
GDS, views and sign-off of the top have not run.
