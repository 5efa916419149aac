top_r15_route: r15's top routed from its global route, and what bounds make signoff
===================================================================================

r15's top (runs/r15_signoff.rst) had converged in global routing and was stopped in its detailed
route's fifth pass when the session ended. This run takes its global-route database
(``5_1_grt.odb``, commit 44329ba's top on the partition's tree-stage views) in the same worktree and
build folder (``/var/cache/wt15``, ``/var/cache/upp_run15``, commit 0f3af15) through detailed
routing on thirteen threads, then through the final stage, the top's sign-off on the routed
partition's views and the own checks. The detailed route ran as ORFS's own targets
(``do-5_2_route``, ``do-5_3_fillcell``, ``do-5_route``, ``do-5_route.sdc``) with ``NUM_CORES=13``; the
route stage's stamp was then written from its unchanged inputs, so that ``make upp_top-final``
kept it. The route stage of 0f3af15 still held the global route, which r15 had run.

Detailed route on thirteen threads
----------------------------------

The router's results repeat r15's pass for pass (same violation counts), and its passes are faster
than on ten threads (r15, where the partition's sign-off ran beside it for part of the time; two
hold experiments of two threads each ran beside this run's third pass)::

    pass                    violations   13 threads     10 threads (r15)
    0                       16,194       47 min 25 s    57 min 53 s
    1                        2,783       63 min 53 s    73 min 34 s
    2                        2,057       32 min 27 s    42 min 39 s
    3                           61       21 min 07 s    19 min 47 s
    4 (guides tiles)            16       10 min 47 s    stopped
    5 (guides tiles)             9        2 min 18 s
    6 (guides tiles)             9           34 s
    7 (stubborn tiles)           0       16 min 11 s
    detailed route                       3 h 14 min 49 s (34 h 18 min of CPU)
    route stage from global route        12,003 s (3 h 20 min), with pin access, fill and copies

965,298 um of wire and 538,210 vias. Peak memory was 24.2 GB in the second pass. The top's stages now run on thirteen threads
(``CORES_upp_top``, commit 4f29d37); the partition's detailed route on six runs beside the top's
for a while in ``make signoff``, 19 threads on the machine's 15 cores, and the two routers need
about 40 GB of its 47.

Why the top's detailed route is long
------------------------------------

The top's standard cells are sparse: 6,200 um2 of cells (taps included) on about 109,000 um2 of spine
and channels outside the shards; in 10 um bins of its global-route database, 323 of 532 occupied bins
are under 10% and the densest is 63.8% (x 240 to 250 um, y 180 to 190 um). The "69.7% utilization" of
the stage reports counts the shards' outlines as cells. The router's cost comes instead from the
wire and the fixed shapes:

* 965,681 um of wire after the first pass (the partition: 319,494 um) and 539,284 vias;
* the router's region query holds 9.7 million V1 shapes (the M1 and M2 rails joined along their
  length over every row of the spine and channels; the partition's, 1.7 million), 1.9 million V7
  and 6.3 million V8 shapes (the bump-fed grid above M7);
* the first pass's progress comes in uneven steps (10% of the work tiles in 1.2 to 9 min), so a few
  tiles bound each step.

First-pass violations are 3,450 M2 end-of-line keep-out, 1,729 M2 shorts, 1,601 M2 rechecks and 1,007
M1 spacing. This record does not locate them on the die; the router wrote no report before its fifth
pass.

Placement checks as a stage of their own
----------------------------------------

``flow/common/check_placed.tcl`` took 721 s of the top's 1,617 s place stage in r15, on one thread,
timed in a copy that printed the clock after each part: 31 s to load, 10 s for the constraints and
``check_setup``, under 1 s for the macros and ``check_placement``, 290 s for the supply connection
loop and the VDD grid check, 379 s for the VSS grid check. The checks now form a stage of their own,
``placecheck`` (commit 08011e0), which runs beside the tree stage on one thread; global routing waits
for it, and the stage keeps ``check_placed.rpt``, written once every check has passed. ``make
signoff`` runs four jobs so that the check does not wait for a free job. The landing test runs the
partition's ``placecheck`` (CI_RC=0 on 08011e0, 1,025 s, in a clean clone with an empty HOME and
four cores, beside this run).

The event inputs' hold at FF after global routing
-------------------------------------------------

r15's record read the event inputs' hold of -10.8 ps at FF on the global-route database as the
product of a stale input reference, frozen by the tree stage. That reading was wrong on both counts.

* The reference is where it should be. ``tools/port_reference.tcl`` (new; a session of its own on
  the stage's database with global-route parasitics, the level's constraints sourced once with the
  tree built, both corners loaded as in the flow) finds the reference pin that ``at_mean_arrival``
  picks, ``u_event.op_data_west[18]``, at 693.3 ps at SS and 435.7 ps at FF, -0.1 and -0.2 ps from
  the registers' mean (``ref_clk``: +2.8 and +0.5 ps). The 407.3 ps in the hold report is that pin's
  early arrival under the constraints' derates, which a hold check reads, not a mean.
* The loss comes from the stage's own repair. Its hold round ended at +12.0 ps (its margin) in the
  stage's session, on estimates that, for the nets of the buffers it inserts, come from placement
  until the incremental global route at the end of the stage routes them. Routed, the long port nets
  run on the upper layers and come out faster. A copy of r15's global-route stage on its tree
  database (``build/test_grt``, two threads, the stage's own settings plus a hook that reports after
  the stage's repair) reads -10.8 ps at FF on the stage's routes right after that repair.

The flow now runs hold rounds after global routing, each judged on the stage's own routes
(``flow/common/post_global_route.tcl``, commit 3c253a3), until hold reaches 8.3 ps or four rounds
have run. Tried in the same way on r15's tree databases (``build/test_grt2``,
``build/test_grt_shard``)::

    top         after the stage's repair   hold -10.8 ps at FF, +1.4 at SS; setup 0.0 (the lock-up latch)
                round 1 (20 buffers)       hold  -2.0 ps at FF, +15.8 at SS
                round 2 (2 buffers)        hold +12.0 ps at FF, +15.8 at SS; setup 0.0
    partition   after the stage's repair   hold +11.6 ps at FF, +15.6 at SS; setup +10.7 at SS; no round

The top in this record was routed from r15's global route, without the rounds.

The partition's skew: where it comes from
-----------------------------------------

On r15's routed partition at SS (the own check's session, ``6_final.spef``), the 5,479 register
clock pins arrive between 337.8 and 416.3 ps. The 24 latest, 413.7 to 416.3 ps, are all
``u_engine.write_word`` registers behind the write gate, on the two buffers that the leaf split
(``flow/common/clock_split.tcl``) made for them, ``clock_leaf_split_4`` and ``_5``. The next-latest
sink arrives at 386.1 ps, so without those 24 the spread would be 48.3 ps. The split buffers stand at
x = 73 um, by their registers, 43 um west of the buffer that feeds them
(``clkbuf_2_0_0_u_engine.u_write_gate.gated_clk``, x = 115.9 um); that wire gives their inputs a
133 ps edge at SS, and they add 55 ps each. The tree builder had put the gate's leaf buffers at
x = 115.9 um, far from these registers. The earliest sinks, 337.8 to 345 ps, are gated storage
entries of the ingress (``u_ingress.g_storage[4]``, ``[5]``, ``[7]``). The fix belongs in the tree
stage (the split buffer's feed, or sink clustering that puts the gate's leaves by their registers)
and needs a partition run; it was not made in this session.

Final stage, sign-off and own checks
------------------------------------

``make upp_top-final`` (0f3af15, ten threads) kept every earlier stage ("inputs unchanged") and took
1,177 s, most of it the flow's final report, whose drop analysis gives VDD 1.78% and VSS 1.68% at SS
(top_r06_route's flow, before the bump grid moved into the flow: 5.98% and 7.04%). Sign-off's own
figures follow.

Sign-off
~~~~~~~~

``signoff run signoff/upp_top.toml -j 12 --record`` on 0f3af15 in the worktree, from 19:46 UTC, on
the routed partition's sign-off views (r15), 6,260 s::

    SIGNOFF FAIL upp_top (not signed off): 23 passed; failed: power, ir, parasitics, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

Passed among others: lvs (7 of 7, 2,013 s), routing (6 of 6, 4,068 s), drc (3 of 3, 6,249 s: the
deck on 673 of 3,362 windows, 666,817 markers in the 16 rules that stock blocks break too, not
judged), grid, equiv, rtl, gatesim, sdc, constrained, corners, macros, goals. Func setup: SS 0.0 ps
(a lock-up latch that borrows; the next endpoint +14.9 ps), TT +45.3 ps, FF +99.1 ps. ``power`` and
``ir`` could not run: their session stopped on the parasitics ("instance scan_out\[2\]_buffer:A not
found"), the same naming fault as below, so this layout has no sign-off drop figure. The run wrote
its 18 figures to the worktree's ``runs/signoff.csv`` (``--record``); main's ``runs/signoff.csv`` keeps
the signed-off layouts' figures, since this layout is not signed off.

``slack`` fails on hold at every corner, on one event input: ``evt_data[69]`` into
``u_event.arrival_data[69]``, -21.7 ps at SS (1 endpoint), -17.9 ps at TT, -19.0 ps at FF (4
endpoints, -29.2 ps in all), both modes. The path has no hold buffer: the port, 34.6 ps, and
``wire18730``, a long-wire buffer (BUFx12f), 43.6 ps, into the register. The new hold rounds after global routing (above) target
such misses; on r15's global-route parasitics this path was not among the worst two event inputs at
FF, so whether the rounds reach it is unproven.


Three misses are understood:

* ``parasitics``: 34 of 37,696 loaded nets have no or partial parasitics at every corner. They are
  the 17 ``scan_out[N]_port`` nets and the 17 nets into the scan outputs' port buffers
  (``_01036_`` into ``scan_out[2]_buffer``, ``net25726`` into ``scan_out[10]_buffer`` and so on):
  ``flow/upp_top/global_place.tcl`` named these buffers and nets from the port's name with its
  brackets, and the extraction's nets could not be matched to them. Fixed in commit d38c89d
  (``scan_out_8_buffer``); not yet on a layout.
* ``electrical``: 11 pins over the 320 ps transition limit at SS, 2 at TT and FF. The worst are the
  inputs of port buffers that stand at the spine's north edge, 145 um below their north pins:
  ``input331/A`` (``reg_wdata[15]``, an M5 pin over the centre channel) 374.2 ps and ``input90/A``
  (``evt_data[41]``, an M5 pin over the event channel) 370.5 ps; ``input372/A`` (``scan_in[5]``, an
  M7 pin over shard 1) 327.7 ps; four ``wire`` buffers on the ``scan_in[14]`` net at 322 to 324 ps;
  and three repair buffers' outputs in the spine (``place20625/Y`` 349.0 ps, ``place21089/Y``,
  ``place20342/Y``). The channels hold no rows, so nothing can stand nearer those pins. The global
  route's guides (``route.guide``) put the 145 um run of both worst nets on M3, the thinnest vertical
  layer (``reg_wdata[15]``: 145.4 um of M3, 2.7 um of M5), and of the 230 north port nets in the
  guides, 75 carry more than 100 um of M3, 120 more than 100 um of M5 and 35 of M7; the picture
  (M2 to M4 drawn) shows those M3 runs in both channels. The top's global route has no layer
  adjustment (the partition's has M3 at 0.45); the long port nets need M5 or M7, or a repeater site in
  the channels.
* ``clocks``: clock-pin slew 118.9 ps at TT on 2 of 6,038 pins, ``scan_lockup_15/CLK``: the lock-up
  latch at (589.1, 201.4) um hangs on ``net25742``, driven by ``wire25743`` at (497.4, 255.7) um, about
  146 um away.

Own checks
~~~~~~~~~~

``make -k own-checks CHECK_DIR=build/checks_r15_top`` in the worktree, on both levels' final
databases:

* Top floorplan: 9 of 9 pass (channels 9.70 to 9.74 um with 0 cells, 264 west and 247 north pins,
  the keep-out and the sensor's shapes clean). SLVT share 11.1% (4,126 of 37,154 cells).
* Shard budgets at every placement: all 32 pass in func and in shift mode. The lookup inputs of
  shards 6 and 7 use 378.0 and 377.4 ps of their 480 ps (top_r13_close: 575.4 and 557.3 ps); the
  worst output is ``u_shard6`` ``ret_valid[0]``, 601.4 of 690 ps.
* Clocks: the top's skew misses 30 ps, 98.6 ps at SS and 66.9 ps at FF (top_r13_close: 105.0 and
  77.7). The shards' registers stand +47.6 to +51.5 ps after the top's mean at SS in the west
  column pairs (shards 0 to 3), +33.6 and +34.4 in shards 4 and 5, +19.2 in shards 6 and 7 (30 ps
  allowed; at FF, shards 0 to 3 miss at +38.4 to +40.0). The top's tree was built against the
  partition's tree-stage views, whose registers stood 21.8 ps earlier at SS than the routed views'
  (r15_signoff); the flow now reads the global-route views (13.4 ps).
* Four-state reset simulation: passes.
* Flat timing, func mode: SS setup -23.9 ps (TNS -82.0 ps), hold +5.7 ps; FF setup +81.4 ps, hold
  +4.0 ps; 0 unannotated and 0 partly annotated drivers. The worst path is ``evt_data[105]`` into
  ``u_event.arrival_data[105]``: after the 550 ps budget, the port net's 99.7 ps and five hold
  buffers with 211.1 ps of the path.
* Flat timing, shift mode: SS setup +375.7 ps, FF setup +635.2 ps; hold +5.7 and +4.0 ps. On
  ``evt_data[69]`` flat timing's hold passes where sign-off's misses by 21.7 ps at SS: the two
  sessions count the port budgets from different reference pins (flat: a register inside shard 4;
  sign-off, on the partition's views: ``u_counters.narrow_count[229]``). The difference was not
  analysed further.
* ``make own-checks-fails``: "own checks refused every planted fault".
* Scan shift simulation of both levels' final netlists (``make scan-sim-top`` with the final
  databases and chains, ``build/scan_sim_final``): ``SCAN PASS: 17 chains, 49790 flops``.

The layout picture, ``runs/top_r15_route.png`` (``make upp_top-picture``, M2 to M4 wires drawn),
shows the M3 runs of the north port nets down both channels.
