r15: the rebuilt flow from an empty build folder, the partition signed off
=========================================================================

The first run of the rebuilt flow from an empty build folder through detailed routing: the partition
to GDS and sign-off, the top from the partition's early views to detailed routing. It ran in a
worktree of main with its own build folder (``/var/cache/upp_run15``), by make targets, with the
thread counts that ``make signoff`` pins (partition 6, top 10, partition sign-off -j 4).

Commits and targets
-------------------

The run was not one ``make signoff``. The partition's stages started on commit 4c56903 (its
global-route adjustments) with ``make -k ABSTRACT_SOURCE=6_final signoff-upp_shard``. The later
commits (b21936d early views, 44329ba pins, 0f3af15 records and ``--record``) change no input of the
partition's stages, so ``stage.sh`` kept them ("inputs unchanged"). The first make was stopped, with
its route stage left running, once ``--record`` was added; ``make -k signoff-upp_shard`` on 0f3af15
then ran the partition's final stage, views and sign-off. The top ran ``make upp_top-route`` on
44329ba from 11:29, when its pins were fixed; in a single ``make signoff`` it would have started at
10:26, once the partition's tree and early views were written.

Stage times (``build/stage_times.tsv`` of the run)
--------------------------------------------------

=========== ================ =================== ========= =======
level       stage            start (UTC)         seconds   threads
=========== ================ =================== ========= =======
upp_shard   synth            10:09:06            94        6
upp_shard   floorplan        10:10:43            112       6
upp_shard   place            10:12:38            393       6
upp_shard   cts              10:19:14            333       6
upp_shard   route            10:24:50            9,067     6
upp_shard   abstract_early   11:27:40            90        6
upp_top     synth            11:29:51            155       10
upp_top     floorplan        11:33:18            109       10
upp_top     place            11:35:47            1,617     10
upp_top     cts              12:03:14            315       10
upp_shard   final            12:56:16            215       6
upp_shard   abstract         12:59:53            94        6
=========== ================ =================== ========= =======

The partition's route stage is its global route with repair (11 min 57 s) and its detailed route
(2 h 18 min 45 s). The views for sign-off (``abstract_signoff``) and the sign-off run followed:
``signoff run signoff/upp_shard.toml -j 4 --record`` took 45 min (12:56 to 13:50 for the whole make,
views included). The top's route stage started at 12:08.

The partition
-------------

Global route: no overflow; M2 33.8%, M3 38.7%, M4 26.7%, M5 15.9%, M6 23.2% of the adjusted
resources; 379,264 um. Detailed route: violations after each pass 11,049, 1,692, 1,232, 33, 5, 5, 0
(shard_r10: 13,567, 2,520, 1,932 after the first three), on six threads.

``SIGNOFF PASS upp_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` (``build/signoff/upp_shard`` of the run; record: "17 figures were written to
runs/signoff.csv, not compared"). The flow's own layout, with no ECO:

========================== =================================== ===================================
figure                     r15 (flow's layout)                 shard_r13_budgets (release 1.0)
========================== =================================== ===================================
setup, func SS / TT / FF   +1.3 / +121.2 / +145.3 ps           +12.7 ps at SS
hold, func SS / TT / FF    +5.7 / +14.8 / +5.7 ps              +9.7 ps
setup, shift SS            +3,514.1 ps
clock-pin slew at TT       42.9 ps (limit 60)                  met only after the leaf-split ECO
port skew, func SS         19.6 ps (limit 50)
IR drop VDD / VSS          0.23% / 0.25% (limit 0.5%)
router violations, DRC     0, 0
power (workload, TT)       67.46 mW                            67.79 mW
cell area, utilization     4,359.9 um2, 57.8%                  4,239.3 um2
wire length                318,415 um                          324,666 um
========================== =================================== ===================================

The worst setup path is inside the lookup unit (``u_lookup.compare_type_key[1]`` to
``u_lookup.select_stash_payload[2]``); the worst hold is ``scan_in[0]`` to a scan input at SS and an
SRAM write-data input at FF. Hold has 5.7 ps, less than the 12 ps margin of the flow's repair and
within the 4 to 6 ps by which flat timing read hold inside a partition worse than the partition
alone (top_r13_flat): flat timing of this layout has not been run.

Own checks of the partition (``make -k CHECK_DIR=build/checks_r15_shard own-check-vt-shard
own-check-floorplan own-check-clocks-shard-slow own-check-clocks-shard-fast scan-sim-shard``):
floorplan, utilization, SRAM and pin items and scan chains pass; SLVT 7.3% (2,146 of 29,504);
``SCAN PASS: 2 chains, 5471 flops`` (on the placed database); the skew limit of 30 ps fails at
78.5 ps at SS (insertion 337.8 to 416.3 ps, mean 363.1) and 53.1 ps at FF (shard_r13_budgets: 134.3
and 106.5 ps). Hold buffers: 3,643 (3,160 after the tree, 483 after global routing; release 2,197).

``runs/shard_r15_route.png`` (``make upp_shard-picture PICTURE_STAGE=6_final ROUTED=1``) shows the
routed partition. Cell area in 20 um squares is 45 to 53% over most of the logic area, the placer's
density target of 0.5, and under 15% in the south-east corner below the last SRAM.

Early views against the routed views
------------------------------------

The top's flow read views of the partition's tree database, with clock wires estimated on M5
(``flow/common/abstract.tcl``). The views' clock tree paths, min and max, against those of the
routed layout::

    slow   early 295.7 / 364.5 ps   routed 307.3 / 396.5 ps   midpoint +21.8 ps
    fast   early 181.7 / 218.3 ps   routed 185.0 / 242.4 ps   midpoint +13.7 ps

The top balanced its registers to the early midpoint at SS (330.1 ps, ``FLW-0874``). On the routed
views the shards' registers are therefore about 22 ps later at SS and 14 ps later at FF than the
top's flow assumed: paths into the shards gain setup and lose hold, paths out of them lose setup.
The sign-off notes report the opposite sign on another design (views of a tree database 40 ps
over the routed block's) with the platform's clock-wire estimate.

The tree database lacks the levelling step that the global-route stage runs before routing
(``flow/upp_shard/pre_global_route.tcl``: "target 454.1 ps: 335 delay buffers ahead of 333 tree
cells and sinks"). Views written by ``flow/common/abstract.tcl`` from the run's global-route
database, in a session for each corner, give::

    slow   from 5_1_grt 307.6 / 369.4 ps   routed 307.3 / 396.5 ps   midpoint +13.4 ps
    fast   from 5_1_grt 184.9 / 218.8 ps   routed 185.0 / 242.4 ps   midpoint +11.8 ps

The shortest path now matches; the longest is 27 ps longer once routed. The flow now splits the
routing stage into ``grt`` and ``route`` and writes the early views from the global-route database
(commit ef68277), which makes the top start about 12 minutes later.

The top
-------

Global route: converged after two extra rounds, no overflow (8.71% of resources). The stage's repair
inserted 227 hold buffers (180 endpoints) and reached +12.0 ps with its margin in the session;
``tools/report_stage.tcl`` on the stage's database read setup 0.0 ps at SS (a lock-up latch) and hold
-10.8 ps (TNS -14.9 ps) at FF on event inputs (``evt_data[123]`` to ``u_event.arrival_data[123]``);
37,154 cells, 11.1% SLVT, 69.7% utilization. Read again in a session of its own (2 threads), the
worst hold path differs with the parasitics' source::

    global route   evt_data[123] (in) 28.1 ps, capture clock 482.6 ps, input reference 407.3 ps   -10.8 ps
    placement      evt_data[123] (in) 57.2 ps, capture clock 451.8 ps, input reference 380.1 ps   +33.7 ps

The input reference of 407.3 ps is a number in the stage's SDC (``5_1_grt.sdc``), which the flow
writes at each stage from the constraints as they were computed when the tree stage sourced them.
The mean clock arrival of the registers, computed again on the global-route database with the
sign-off command's own procedure (``::clock_arrival::latencies``, a session of its own)::

    slow   mean 692.9 ps over 5,928 registers; the 128 event arrival registers 710.8 ps
    fast   mean 435.7 ps over 5,928 registers; the 128 event arrival registers 452.4 ps

So the event registers sit about 17 ps after the mean at both corners, and the mean at FF has moved
28.4 ps later than the reference that the stage's SDC holds: the hold miss on global-route
parasitics comes from the stale reference, and with the mean of the same parasitics the path above
would read about +17.6 ps. Sign-off computes the mean on its own parasitics. The stages after the
tree do not source the level's constraints again, so their repair counts port budgets from the tree
stage's estimate. The detailed route's first pass on ten threads took 58
min and left 16,194 violations (3,450 M2 end-of-line keep-out, 1,729 M2 shorts, 1,007 M1 spacing);
its second pass took 73 min and left 2,783, its third 39 min and 2,057 (15:20), its fourth about
20 min and 61 (15:40); the fifth had started when this record was written, and the run was to be
stopped with the session. top_r06_route's
passes left 15,689, 2,719, 1,970, 28, 6, 6 and 0 in 2 h 48 min on twelve threads. The rebuilt top
has therefore not been routed, extracted or signed off, and its own checks and flat timing have not
been run.

Not done and next
-----------------

* The top's detailed route, final stage and sign-off on the routed partition's views.
* One ``make signoff`` from a clean checkout. From these stage times, the top reaches its detailed
  route about 1 h 20 min after the start (the partition's tree and views 17 min, 12 more for its
  global route with the early views now read from it, the top's stages 37 min, its global route
  14 min); its detailed route (about 3 h 20 min through its fourth pass in this run) and its sign-off
  (1 h 41 to 1 h 57 min in the release runs) bound the run at about 6.5 to 7 hours.
* The event inputs' hold at FF and the corner-dependent offset between the top's registers and the
  input budgets' reference; the partition's hold of 5.7 ps against flat timing; its skew (78.5 ps)
  and hold buffers (3,643); the output budget of ``scan_out[1]``; the out-of-shard budgets of shards
  6 and 7, not checked on this run.
