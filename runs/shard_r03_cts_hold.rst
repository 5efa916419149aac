shard_r03_cts_hold: clock tree with the SRAMs on gated leaves, out of hold buffers
==================================================================================

The first clock tree run disconnected the SRAM clock pins before ``clock_tree_synthesis`` and hung
each on the nearest leaf net that clocked flops afterwards. Hold repair then ran out of buffers::

    [INFO FLW-0832] g_sram\[3\].u_sram.u_ram clocked by clknet_leaf_11_u_engine.g_image\[0\].image_clk, 40.922 um away
    [INFO RSZ-0046] Found 4392 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4788 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

The nearest leaves were behind the bucket image's clock gates, which would stop the SRAMs whenever
the image holds. With ungated leaves only, the nearest were 57 to 106 um away, and two leaf nets
carried four SRAMs each: the wire alone added 194 ps to the SRAM clock, and the SRAM inputs missed
hold by 252 ps at the fast corner. The hold margin of 15 ps also put almost every scan link
(QN to the next SI) below the margin.

Fix
---

Each pair of SRAM clock pins, which face each other at the top of their channel, now gets a buffer
of its own before the tree is built (``flow/common/pre_cts.tcl``). The tree builder takes that buffer
as a register sink, and the small tree that it builds below it is taken out again afterwards
(``post_cts.tcl``). ``CTS_ARGS`` adds ``-balance_levels`` so that the gated branches are balanced
against the free ones, the hold margin is 6 ps (the drop that flat timing shows against a block
alone), and hold repair may use 40% of the instance count in buffers.

Trials on the placed database of shard_r02 (tree, no repair), fast corner:

=================================== ============ ============ =============
tree                                hold WNS     hold TNS     SRAM clock
=================================== ============ ============ =============
SRAMs on the nearest ungated leaf   -252 ps      n/a          +194 ps wire
pair buffer, builder's tree below   -70 ps       -39.1 ns     254 ps
pair buffer, tree removed           -67 ps       -37.1 ns     221 ps
and -balance_levels                 -72 ps       -32.7 ns     mean 289 ps
=================================== ============ ============ =============

With ``-balance_levels`` the flop-to-flop hold endpoints below the 6 ps margin fell from 556 to 33;
the rest are SRAM inputs (609, against the SRAM's 50 ps hold time) and scan links (1,104).
