shard_r12_eco: clock leaves split onto copies of their buffers
==============================================================

``make upp_shard-eco`` (``flow/upp_shard/eco.tcl``, commit 580562c) on shard_r10's 6_final, 4
threads, as the variant ``eco``. This is the partition's sign-off layout: ``signoff/upp_shard.toml``
judges the variant ``eco`` by default, the top's GDS holds its layout, and its views
(``make upp_shard-abstract-eco``) time the top at sign-off.

What changed from shard_r11_eco
-------------------------------

shard_r11_eco hung each new buffer below the slow leaf, one stage later than the sinks that stayed,
and it also split three nets that feed further tree stages. Its sign-off moved 24 port registers up
to 65.0 ps from the mean arrival and missed hold by 7.1 ps at FF. Two changes, each for one of
those causes:

* The new buffer is a copy of the leaf's buffer, fed from that buffer's input net, so that a moved
  sink keeps the number of stages that it had.
* A net is judged by the clock pins of its registers and latches only, which are the pins that
  sign-off holds to 60 ps. A net whose sinks are all buffers, inverters or clock gates stays as the
  tree builder made it.

Rehearsals on shard_r10's global route (``build/scratch/eco4``, with the edits and without detailed
routing) showed the size of each change. With copies, but every slow net split, the gated storage
entries' clocks came about 30 ps later and hold fell to -46.1 ps on that estimate. With copies and
registers' pins only, 6 leaves were split and hold went from -16.0 to +2.8 ps on the same estimate.

The run
-------

From ``7_eco.log``::

    [INFO FLW-0870] before: setup 10.5 ps, hold -16.0 ps, slew misses 0
    [INFO FLW-0871] clknet_3_6__leaf_u_engine.u_write_gate.gated_clk: worst sink slew 273.0 ps, 7 sinks, 1 groups moved to buffers of their own
    [INFO FLW-0872] 6 clock leaves split, 6 buffers
    [INFO FLW-0873] 10 nets routed again

Six leaves were split: five of the write gate's and one of the stash's key clock. Detailed routing
of the changed nets passed over every tile, with 483, 352, 352, 2 and 0 violations after its
passes, in 2 h 4 min on 4 threads beside the top's routing.

Sign-off
--------

The first run (``signoff run signoff/upp_shard.toml -D layout=eco -j 4 --record``, kept in
``build/so_shard_r12_first``) passed every check but one. That one failed because the pending row
for the clock-pin slew no longer had anything to cover::

    FAIL  clocks       10 of 11 items passed, 1502 s
            fail pending/*: nothing fails under the pending row upp_shard:clocks: remove the row
    SIGNOFF FAIL upp_shard (not signed off): 26 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The row was removed, and the full run was repeated with the default output folder
(``build/signoff/upp_shard``, ``signoff run signoff/upp_shard.toml -j 4 --record``), so that the
top's level check can read it::

    PASS clocks 10 of 10 items passed
    PASS slack 36 of 36 items passed
    SIGNOFF PASS upp_shard: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal the first run's (``runs/signoff.csv`` holds them): mutants 30 of 30, control 19
of 20 (95%); coverage 99.3% of lines and 98.6% of branches.

===================================== =========== ========= ===========
figure                                shard_r10   shard_r11 shard_r12
===================================== =========== ========= ===========
clock-pin slew at TT, pins over 60 ps 66 (207.1)  0         0 (48.9)
port-register skew, SS                42.0 ps     65.0 ps   41.8 ps
setup WNS, func, SS                   +16.2 ps    +28.4 ps  +12.7 ps
hold WNS, func, SS                    +10.7 ps              +11.5 ps
hold WNS, func, TT                    +13.7 ps    -1.6 ps   +14.7 ps
hold WNS, func, FF                    +4.5 ps     -7.1 ps   +9.7 ps
setup WNS, shift, SS                  +5,498.6 ps           +5,498.4 ps
transition, capacitance               0 over      0 over    0 over
router violations                     0           0         0
DRC, 60 windows                       0           0         0
IR drop, worst rail                   0.22%       0.23%     0.22% (VSS)
power at TT, workload                 67.8 mW     67.8 mW   67.8 mW
utilization, routed                   57.3%                 57.3%
===================================== =========== ========= ===========

shard_r11's empty cells were not read from its report. The ECO's views differ little from the
flow's own: the clock-tree paths of the slow view are 264.1 to 397.9 ps, against 264.0 to 398.8 ps
(fast: 161.5 to 266.2 against 161.4 to 266.6).
