shard_r10_route: frozen RTL, clock wires on upper layers, margins from shard_r08
==============================================================================

The partition from synthesis to GDS on 10 threads (``make upp_shard-final``, commits 9d00383 and
f7dfb8a), judged by ``signoff run signoff/upp_shard.toml -j 6 --record --out build/so_shard_r10``.

Changes against shard_r08, each from a report of that run:

* RTL (commit 9d00383): the lookup's slot payload registers, the dispatch credits and the
  counters are packed arrays. Yosys had taken the unpacked arrays for memories and merged their
  words (``u_lookup.select_slot_payload[0][0..111]`` and ``[1][0..111]`` for eight words of 28
  bits), so the rtl check paired registers by names that meant other bits and failed on 28 of
  them and 2,108 that depended on them. On the new synthesized netlist the rtl check fails only on
  its stale pending row (``build/scratch/rtl_try``), and the row is removed. The top's rtl check on
  its synthesized netlist passes (46 of 20,192 points on random cycles).
* Clock nets route on M4 to M6 (``flow/common/clock_layers.tcl``), the layers that the tree
  builder's estimate of M5 wires stands for.
* Margins: setup 10 ps (was 0), hold 12 ps (was 6), slew 20% and capacitance 10% (none before),
  from shard_r08's sign-off misses of 4.8 ps, 3.3 ps and 39 ps (12%) against the flow's own
  figures, which had met all three.

Flow
----

Synthesis gave 23,944 cells (24,108 before). Figures from ``tools/report_stage.tcl`` on each
stage's database (``build/logs/report_r10_*.log``)::

    3_place   corner slow: setup wns 58.8 tns 0.0 hold wns 32.6 tns 0.0
              corner fast: setup wns 433.2 tns 0.0 hold wns -11.3 tns -1272.9
              cells 24249 (LVT 7946, RVT 14774, SLVT 1529, 6.3% SLVT)
    4_cts     corner slow: setup wns 12.3 tns 0.0 hold wns 14.8 tns 0.0
              corner fast: setup wns 387.0 tns 0.0 hold wns 12.0 tns 0.0
              cells 27070 (LVT 8951, RVT 16455, SLVT 1664, 6.1% SLVT)
    5_1_grt   corner slow: setup wns 10.5 tns 0.0 hold wns 15.7 tns 0.0
              corner fast: setup wns 386.2 tns 0.0 hold wns -16.0 tns -31.0
              cells 27497 (LVT 9046, RVT 16787, SLVT 1664, 6.1% SLVT)

The tree step inserted 1,634 hold buffers. Global routing ended without overflow (24.25% of the
resources used, M5 12.9%)::

    [INFO FLW-0880] clock nets on M4 to M6
    Total          2326053        564031           24.25%             0 /  0 /  0

Its hold repair stopped at two scan links into the engine's write word::

    [INFO RSZ-0046] Found 373 endpoints with hold violations.
        final |       0 |       2 |            0 |    +0.1% | -16.184 | -31.927 | u_engine.write_word[63]$_SDFF_PP0_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The path report on that database shows why: the capturing register hangs 88.6 ps of wire (a
265.6 ps edge) from its leaf buffer ``clkbuf_3_6__f_u_engine.u_write_gate.gated_clk``, which
drives seven write-word registers spread along the SRAM row. The tree builder groups the gated
registers by the gate, and the write word's registers feed all eight SRAMs.

Detailed routing converged in 1 h 32 min on 10 threads (13,567, 2,520, 1,932, 43, 13, 13 and 0
violations); 324,953 um of wire and 346,959 vias.

Sign-off
--------

``SIGNOFF FAIL upp_shard``: 24 checks passed (lock, size, structure, grid, design, placement, lvs,
parasitics, corners, equiv, exceptions, constrained, sdc, crossings, coverage, bench, power,
macros, ir, routing, gatesim, rtl, drc, mutants), six were not applicable, and of the four that
did not pass, three failed only on their pending rows, whose misses are gone (slack, electrical,
record; the rows are removed). One stays open::

    OPEN  clocks       8 of 10 items passed, 538 s
            fail slew/func/TT: 207.12 ps (at most 60), u_engine.write_word[56]$_SDFF_PP0_/CLK; 66 of 5471 pins over

Its figures, from ``build/so_shard_r10/report.json`` (extracted parasitics, 5% derates):

====================================== ============ ============
figure                                 shard_r08    shard_r10
====================================== ============ ============
setup WNS, func, SS                    -4.8 ps      +16.2 ps
hold WNS, func, FF                     -3.3 ps      +4.5 ps
hold WNS, func, SS / TT                             +10.7 / +13.7 ps
setup WNS, shift, SS                                +5,498.6 ps
transition misses at SS                58           0
clock-pin slew at TT, worst            154.9 ps     207.1 ps
pins over 60 ps                        46           66
port-register skew                     56.6 ps      42.0 ps
clock skew (sign-off)                               96.2 ps
static IR drop, worst rail             0.17%        0.22% (1.5 mV)
power at TT, workload                  67.9 mW      67.8 mW
utilization                            57.5%        57.3%
DRC (60 of 300 windows)                0            0
router violations                      0            0
wire length                            324,621 um   324,953 um
====================================== ============ ============

So the margins and the packed arrays did what they were for; the clock-layer setting did not
mend the clock-pin slew. The misses lie, as before, on leaves that the tree builder gave sinks far
from their buffer, now up to 207 ps (write word, bucket images, ingress storage, stash keys). The
tree builder estimates clock wires on M5 and builds the leaves from that estimate; a leaf that is
long in itself stays long whatever layer it is routed on. The ECO on this database splits such
leaves (shard_r11_eco).

``runs/signoff.csv`` holds this run's recorded figures (``--record``).
