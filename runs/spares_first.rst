Run spares_first: spare clusters fixed before global placement
================================================================

The first layout with spare cells placed the 70 clusters of the plan (Specification, Spare cells) at the end of the
floorplan stage, fixed, so that global placement worked around them. The rest of the flow was that of release 1.0, with
the fill of decaps and fillers moved ahead of detailed routing. Two faults of the flow showed on the way: the clock-tree
stage stopped on the spare clock gates, whose output has no net, and scan stitching stopped on the spare flops, whose
output had none either. The tree stage now skips a clock gate with an open output, and the spare flop gets an output net
that the chain takes on.

The routed layout met setup and hold, but its clock trees did not meet their limits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run release_1_0)
     - spares_first
   * - Setup at SS after placement, flow timing
     - +126.1 ps
     - +102.6 ps
   * - Setup at SS after routing and ECO, flow timing
     - +111.3 ps
     - +21.5 ps
   * - Hold at FF after ECO, flow timing
     - +5.1 ps
     - +5.3 ps
   * - Insertion, capture clk_core, routed
     - 323.6 ps
     - 371.0 ps (limit 350)
   * - Skew, routed
     - 41.3 ps
     - 79.8 ps
   * - Clock-path slew at SS, routed
     - 43.4 ps
     - 89.9 ps, 36 pins over 45 ps

From the clock report on the routed layout::

    capture  clk_core   13216    291.2    314.0    371.0     79.8  FAIL
        earliest spare_x22_y2_flop/CLK, latest u_formatter.packer[1].entry[1].slot[1].data[15]$_SDFF_PP0_/CLK
    capture  slew  ss  pins  15628  worst   89.9 ps at clkbuf_leaf_1__014474_/A  limit 45.0 ps  over 36  FAIL

Every pin over the slew limit was the input of a leaf buffer behind one of the formatter's packer-slot clock gates. The
gate of packer 1, entry 1, slot 1 stood at x = 140.5 um, and two of its three leaf buffers at x = 92 to 94 um, with 157 um
of wire on the net between them. Global placement had split the slot's registers between the formatter and the west side
of the corridor, and the tree builder follows the registers. The clusters are small, but fixed cells in every row change
the whole global placement, and this placement separated registers that the release 1.0 placement kept near their gate.
The worst setup path had moved as well, to lane 0's parse logic, with 1,140 ps of logic and its launch clock 52 ps behind
its capture clock.

The fix places the clusters after global placement instead, before the OCC cells are released and the chains are
stitched. Global placement is then that of release 1.0, and legalization moves only the cells that stood on a cluster.
That layout is run release_1_1.
