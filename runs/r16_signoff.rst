r16: one make signoff from an empty build folder (ended unfinished)
===================================================================

The first run of ``make signoff`` as one command from an empty build folder, in a worktree of main
with its own build folder (``/var/cache/upp_run16``), started at 22:09:43 UTC on commit cf99b28.
Later commits were checked out into the worktree before the stages that read them started, so
every stage ran on the inputs of the commit named below and ``stage.sh`` fingerprinted them:

========= ============================================================== =========================
commit    change                                                         first stage that reads it
========= ============================================================== =========================
cf99b28   top lock-up latches on the top's core_clk (tree leaves)        top place (scan stitch)
8aa25d5   top flow constraints: 30 ps more hold on core_clk inputs       top synth (constraints)
84f5f63   top SLEW_MARGIN 35                                             top synth (every stage)
8c360c9   M3 closed in the north channels for the global route           top grt
========= ============================================================== =========================

The top's synthesis started at 22:40:18 on 8c360c9's inputs.

Stage times (``build/stage_times.tsv`` of the run)
--------------------------------------------------

=========== ================ =================== ========= =======
level       stage            start (UTC)         seconds   threads
=========== ================ =================== ========= =======
upp_shard   synth            22:09:45            77        6
upp_shard   floorplan        22:11:05            80        6
upp_shard   place            22:12:28            299       6
upp_shard   placecheck       22:17:29            87        1
upp_shard   cts              22:17:29            442       6
upp_shard   grt              22:24:53            839       6
upp_shard   abstract_early   22:38:53            56        6
upp_top     synth            22:40:18            139       13
upp_top     floorplan        22:43:32            127       13
upp_top     place            22:46:19            815       13
upp_top     placecheck       23:00:31            611       1
upp_top     cts              23:00:28            367       13
upp_top     grt              23:11:09            1,734     13
upp_top     route            00:37:06            11,348    13
=========== ================ =================== ========= =======

The top reached its detailed route at 23:40, 1 h 31 min after the start. The partition's later
stages ran beside the top's:

=========== ================ =================== ========= =======
level       stage            start (UTC)         seconds   threads
=========== ================ =================== ========= =======
upp_shard   route            22:38:53            8,739     6
upp_shard   final            01:04:34            227       6
upp_shard   abstract         01:08:23            114       6
upp_shard   abstract_signoff 01:10:20            263       6
=========== ================ =================== ========= =======

The partition
-------------

``signoff run signoff/upp_shard.toml -j 4 --record``, started by ``make signoff`` at 01:14:43 and
done at 01:58 (2,613 s, the mutants group last): **SIGNOFF PASS upp_shard: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record** (``build/signoff/upp_shard`` of the
run). Its 17 recorded figures are those of r15's partition to the last digit (setup +1.28 ps and hold
+5.70 ps at the worst corner, 67.4597 mW, 318,415 um of wire, 29,504 placed cells), and ``--record``
left runs/signoff.csv unchanged: the partition's flow, whose inputs have not changed since r15, built
the same layout again from an empty folder. Its figures by corner are therefore those of
runs/r15_signoff.rst ("The partition"). The detailed route's violations after each pass were 11,049,
1,692, 1,232, ..., 5, 0, as in r15.

The top's first detailed route was killed
-----------------------------------------

At 00:29 the kernel killed the top's detailed route (signal 9, after 49 min, peak 22.6 GB) while it
was in its first pass (80%, 11,110 violations). Beside it ran the partition's detailed route
(16.4 GB) and, started by hand, an ECO test on r15's top (``build/eco_test``: an STA session and a
detailed route, 12.3 GB), which is what took the machine's 47 GB over. The test was stopped and the
top's route stage started again at 00:32 with ``make upp_top-route`` in the same worktree; every
earlier stage was kept ("inputs unchanged"). The sign-off command's runs in this folder and the
partition's stages went on in the first make. Only one run that routes at this size fits beside the
two routers; the test has to wait for them.

The top's global route
----------------------

No overflow (8.80% of resources), 1,052,683 um. M3 closed in the north channels
(``flow/upp_top/pre_global_route.tcl``). With ``SLEW_MARGIN`` 35 the repair inserted 1,713 buffers
after placement (r15: 1,068) and 603 after global routing (r15: 245). The stage's repair inserted 348
hold buffers on 289 endpoints (r15: 227 on 180), with the 30 ps input margin, and the hold rounds
(``flow/common/post_global_route.tcl``) 22 and 2 more; hold on the stage's own routes then stayed at
6.9 ps at FF for two rounds, under the 8.3 ps floor (``FLW-0902``). These hold figures are in the
flow's mode, which asks 30 ps more of the core_clk inputs than sign-off.

Setup on the stage's routes is -19.2 ps at SS (-15.2 ps before the hold rounds): event inputs, the
worst ``evt_data[46]`` into ``u_event.arrival_data[46]``, whose path is the port net (73.5 ps) and six
hold buffers (about 32 ps each). Its input reference is ``u_merge.g_station[5].result[19]``, a
register behind a clock gate, whose clock arrives 91 ps after the capture register's; with the
derates applied to both clock paths (no reconvergence credit for a reference pin), the event inputs
are left a narrow window between hold and setup. The flow's estimate of these channel wires errs
slow (r15: 138 ps estimated against 85 ps extracted at SS on ``evt_data[69]``), so setup at sign-off
should read better than this; hold the other way.

The top's detailed route
------------------------

The second start, on thirteen threads beside the partition's route (to 01:04), its sign-off (to 01:58)
and CI trials, went the way of r15's route pass for pass: 16,253 violations after the first pass
(r15: 16,194), which took 61.5 min against 47.4 min with the machine to itself. The passes:

========== ========================= =========== =================
pass       violations                minutes     r15 (violations)
========== ========================= =========== =================
0          16,253                    61.5        16,194
1          3,000                     61.3        2,783
2          1,980                     32.5        2,057
3          78                        16.1        61
4          5                         7.8         16
5 and on   5, then 1 to 4, last 0    4.4 in all  9, 9, 0
========== ========================= =========== =================

**0 violations** after 3 h 3 min 54 s of routing (3 h 8 min 33 s for the step, 3 h 9 min 8 s for the
route stage: ``upp_top route 00:37:06 11348 s 13`` in ``build/stage_times.tsv``); 969,515 um of
wire, 550,313 vias, peak 26.3 GB. The stage ended at 03:46. The top's final stage was not started
before the session's landing.

The top's closing ECO
---------------------

The flow now ends the top with a closing ECO stage (``make upp_top-eco``, commit 70d3680), which
sign-off, the own checks, the scan simulation and the hand-off read: the routed layout is timed as
sign-off times it, one corner a session, and hold buffers are added at endpoints that miss hold, or
hold buffers taken out of paths that miss setup, each within the other check's room at both corners;
the changed nets are then routed again. This run's make was started before that commit, so its top
ends with the flow's final stage; the next ``make signoff`` in this worktree resumes at the ECO.

On r15's routed top (``build/eco_test``, two threads) the ECO's timing sessions read the figures of
r15's sign-off run to the tenth of a picosecond (hold -21.73 ps at SS and -18.99 ps at FF on
``u_event.arrival_data[69]``, -4.89, -4.86 and -0.48 ps at FF on three more event registers, setup
+14.89 ps on ``u_event.arrival_data[105]``), and the edit session chose 7 hold buffers (2 on
``arrival_data[69]``), legalized them (0.6 um at most) and marked 13 nets for routing. Its detailed
route was not finished: beside the first try the kernel killed the run's top route (above) and the
try was stopped by hand; the second, run with the highest out-of-memory score, was stopped by a
watchdog at 3 GB of free memory, and the third by hand at 5 GB, each beside the run's top route. The ECO's routing, its final report and its effect on sign-off are
therefore untried.

Not done
--------

The run ended here. Its build folder was lost with the machine before the next session, so its
top was never finished; the next run, r17 (runs/r17_signoff.rst), started again from an empty
folder on the repaired RTL.


* The top's final stage, its closing ECO, its sign-off and the own checks: the next ``make signoff``
  in this worktree resumes at the final stage (every stage up to the route has its stamp).
* ``make signoff`` does not fit in one session. From this run's times: the top's detailed route
  starts 1 h 31 min after the start and takes 3 h 9 min; the final stage took about 20 min in r15,
  and the top's sign-off 1 h 41 to 1 h 57 min in the release runs, with the ECO (not yet timed)
  between them: about 6 h 40 min plus the ECO. The top's detailed router bounds it (about 30
  CPU-hours: 106,733 s of user time here on thirteen threads).
* With the route killed once and started again, this run's top route began at 00:37 instead of
  23:40.
