shard_r04_cts_scan_order: scan links ordered by clock net
=========================================================

With the SRAM clocks fixed (shard_r03), the clock tree run repaired timing but needed 5,323 hold
buffers, and the placed 56.1% grew to 61.5% after the tree::

    [INFO RSZ-0046] Found 3764 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5323 hold buffers.

Diagnosis
---------

Following each hold buffer to the pin it protects gave 3,502 on scan inputs (SI), about 900 on the
paths into the SRAM inputs and 900 elsewhere. The chains had been stitched by location alone, so a
link often joined flops on different clock gates, whose branches of the tree arrive up to 130 ps
apart at the fast corner (at ``u_engine.g_image[0].version[3]``, 231 ps at the launching flop and
362 ps at the capturing one).

Fix
---

``flow/common/scan_stitch.tcl`` now takes the flops clock net by clock net (core_clk and each clock
gate's output, 60 nets), by location within a net, and cuts the order into two chains of equal
length. Only the links between nets cross branches of the tree.

====================== ================= =================
figure                 stitched by place stitched by clock
====================== ================= =================
hold endpoints         3,764             892
hold buffers           5,323             2,153
on SI pins             3,502             0
setup WNS (slow)       +2.9 ps           +0.6 ps
hold WNS (fast)        +5.9 ps           -0.8 ps
cells after the tree   30,508            27,365
utilization            61.5%             60.6%
====================== ================= =================

The second column has a larger RTL (5,471 flops against 4,564), so its cells and utilization are
not comparable with the first; the hold figures are. The remaining hold buffers protect the SRAM
inputs, which hold for 50 ps after the clock.
