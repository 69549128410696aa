Clock tree and hold buffers
===========================

The first clock tree (``make flow-cts``) was built as the floorplan document plans it:
the root buffer at the core centre, so that the trunk runs north from the south-centre
pin, and the 11 macro clock pins asked 105 ps early at the slow corner. The tree builder
builds that latency as skew and removes it, and the macros came out 93 to 99 ps ahead of
the registers at the slow corner and 56 to 61 ps at the fast one. The tree took 6 s. Its
registers' latency at the slow corner lay between 225 and 337 ps with the macros, and
within 12.6 ps without them; the ring tree lay at 78 ps, within 0.6 ps.

The repair that follows, with the constraints read again against the tree, found hold
misses at 9,720 endpoints with a 15 ps margin, almost all of them scan inputs:

.. code-block:: text

   [INFO RSZ-0046] Found 9720 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -56.020 | -21879.205 | core.cache.pins.count_q[227][10]$_SDFFE_PP0P_/SI
       final |       3 |   11802 |            0 |    +6.2% |   9.376 |   0.000 | core.tracker.entries[5].id_here[2]$_DFF_P_/SI

The repair stopped at its limit on buffers, 20% of the cells.

A scan input is driven straight from its neighbour's output, so its hold slack is the
clock-to-output time less the clock skew between the two registers, and at the fast
corner the 5% derates take most of that unless both registers hang on the same leaf of
the tree. The chains were stitched by place before the tree existed, so only 4,700 of
15,200 neighbours shared a leaf.

Two fixes followed. A 5 ps margin alone still took 9,410 buffers (6,869 endpoints). The
chains are now ordered again after the tree is built (``flow/scan_order.tcl``): each
chain keeps its flip-flops and its ports, and its units (a flip-flop with the followers
that must come right after it) are grouped by leaf net, the groups in their order along
the old chain. Neighbours on one leaf rose from about 4,700 to 13,200, and the margin
could then be raised to 10 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 15 ps
     - Margin 5 ps
     - Chains by leaf, margin 10 ps
   * - Hold endpoints before repair
     - 9,720
     - 6,869
     - 1,456
   * - Hold buffers after the tree
     - 11,802 (limit)
     - 9,410
     - 2,296
   * - Hold buffers at global route
     -
     - 1,160
     - 1,087
   * - Setup WNS after the tree (ps)
     - 62.1
     - 62.1
     - 52.4
   * - Hold WNS after the tree (ps)
     - 9.4
     - 6.4
     - 10.0

The hold at the macro inputs and the count of hold buffers in front of them are in the
sign-off record.
