shard_r05_outline: outline for the grown RTL, smaller clock buffers
===================================================================

Between shard_r01 and shard_r04 the shard's RTL grew from 19,384 to 24,116 cells and from 4,358 to
5,471 flops (``synth_stat.txt``: 14,457 um2 with the SRAMs, 3,221 um2 without). On the outline of
shard_r01 the placed design filled 58.7% of the core, outside 56 +- 2%::

    FAIL utilization: 58.7% of 196.56 x 131.76 um, target 56 +- 2%

The placed area (15,203 um2) over 0.56 asks for 27,150 um2. At the row's fixed width of 196.56 um
that is a core of 138.1 um, raised to 138.24 um, the next multiple of 2.16 um (row height and M4
pitch together). Die: 196.56 x 140.40 um.

The tree had been built of BUFx24 alone (615 of them, 269 um2). ``CTS_ARGS`` now gives the builder
BUFx4, BUFx8 and BUFx12f, as the closing notes suggest for ASAP7. It used 582 BUFx8, 246 BUFx12f and
51 BUFx4 (about 250 um2).

========================== ============== ==============
figure                     placed         after the tree
========================== ============== ==============
setup WNS, TNS (slow)      +67.8 ps, 0    +0.0 ps, 0
hold WNS (fast)            -11.4 ps       +5.8 ps
hold buffers               n/a            3,040
cells                      24,414         28,665
SLVT share                 7.6%           7.0%
utilization                56.0%          57.6%
========================== ============== ==============

Placed figures are with ideal clocks; after the tree, with the tree and placement parasitics, clock
wires estimated on M5. Of the 3,040 hold buffers about 2,900 protect SRAM inputs (50 ps of hold
time in the typical view, and the input paths are one gate deep); 32 are on scan links.

The tightest setup paths after the tree end at clock gate enables (``u_ingress.g_storage[*]`` and
``u_stash.g_entry[*]``). The gate is clocked near the root of its branch, 154 ps before the flops
that compute its enable, so each enable loses that much of its cycle; the path from
``u_ingress.count_zero`` crosses 270 ps of buffered wire before its logic.
