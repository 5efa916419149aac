r23: one make signoff of 8aaff75's flow into an empty build folder
==================================================================

One ``make signoff`` in a clean clone of a6e46c0 (``/work/r23``), whose flow, constraints and
sign-off configuration are 8aaff75's, into an empty build folder (``/var/cache/upp_r23``, linked as
``build``), started at 06:28 UTC on 2026-12-31. Its aim: rebuild both levels from nothing with the
committed flow, since r22's layouts came from a folder begun as r21's and did not outlast their
machine.

Stage times (``build/stage_times.tsv`` of the run)
--------------------------------------------------

=========== ================ =================== ========= =======
level       stage            start (UTC)         seconds   threads
=========== ================ =================== ========= =======
upp_shard   synth            06:28:04            50        6
upp_shard   floorplan        06:28:56            50        6
upp_shard   place            06:29:48            174       6
upp_shard   placecheck       06:32:44            48        1
upp_shard   cts              06:32:44            227       6
upp_shard   grt              06:36:33            517       6
upp_shard   abstract_early   06:45:11            42        6
upp_shard   route            06:45:11            4,346     6
upp_shard   final            07:57:38            136       6
upp_shard   eco              08:01:27            146       6
upp_shard   abstract         08:03:55            81        6
upp_shard   abstract_signoff 08:05:17            196       6
upp_top     synth            06:46:24            74        13
upp_top     floorplan        06:48:12            72        13
upp_top     place            06:49:54            496       13
upp_top     cts              06:58:38            225       13
upp_top     placecheck       06:58:39            516       1
upp_top     grt              07:07:43            1,153     13
upp_top     route            07:27:17            4,788     13
upp_top     final            08:47:29            798       13
upp_top     eco              09:05:49            1,046     13
=========== ================ =================== ========= =======

The whole ``make signoff`` ended at 10:23:13 UTC, 3 h 55 min after its start; this machine ran every
stage in about half of r20's time. The top's sign-off took 3,590 s, its ``drc`` item the longest.

Result
------

**SIGNOFF PASS upp_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record** and **SIGNOFF PASS upp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
record**, each with the lock compared (``build/signoff/*/report.json``). ``make signoff`` exited 2,
because three own checks miss their targets (below).

The layouts repeat r22's: every figure compared below equals r22's record, and the top's global
route (setup -18.5 ps at SS, hold +4.6 ps at FF in the flow's mode) and the first pass of its
detailed route (15,852 violations) equal r20's. The top's closing ECO listed the same six port nets
(``evt_valid`` 345.94 ps, ``evt_data[49]`` 332.30, ``evt_data[80]`` 326.98, ``scan_in[14]`` 326.23,
``scan_in[15]`` 322.44 and ``scan_in[10]`` 321.14 ps at SS before it) and routed each again in the
same M7 column (143.7 to 148.4 um of M7), with 139 threshold-voltage swaps, 3 cells sized down and
4 clock buffers; its router ended with 0 violations. ``runs/signoff.csv`` holds this run's
``--record`` figures.

Partition: setup +12.2 ps, hold +28.5 ps at SS, +5.5 ps at FF, shift setup +3,493.6 ps; worst
slew 271.5 ps; 0 router violations, 325,077 um; DRC 0; IR drop 0.22%; 67.48 mW; clock slew 44.5 ps,
port skew 22.9 ps; 31,774 cells, 58.5%; coverage 99.3% / 98.6%, mutants 100% / 95%.

Top, the two items that failed before the port-net ECO:

* ``electrical``: passed, 13 of 13 items; worst pin ``hold28705/A`` (``evt_data[93]``) 310.2 ps
  against 320 ps at SS (``timing/func/SS/max_slew.rpt``).
* ``slack``: passed, 30 of 30 items. Func setup 0.0 ps at SS and TT (lock-up latches), +48.0 ps at
  FF; hold +19.3 ps at SS, +13.8 ps at TT, +8.1 ps at FF; shift setup +271.8 / +478.0 / +597.1 ps,
  shift hold as func. ``evt_data[47]`` to ``u_event.arrival_data[47]``, r21's miss, reads setup
  +17.07 ps at SS.

Hold on the six rerouted paths, the worst endpoint of each port (``timing/*/*/sta.tsv``), in ps:

===================== ========================================== ======== ========
port                  endpoint                                   SS       FF
===================== ========================================== ======== ========
``evt_valid``         ``u_counters.dropped_add`` (SS),           +60.4    +18.0
                      ``u_event.event_accepted`` (FF)
``evt_data[49]``      ``u_event.arrival_data[49]``               +69.1    +19.5
``evt_data[80]``      ``u_event.arrival_data[80]``               +80.6    +34.8
``scan_in[14]``       ``u_shard7/scan_in[0]`` (shift mode)       +111.8   +69.1
``scan_in[15]``       ``u_shard7/scan_in[1]`` (shift mode)       +97.0    +38.6
``scan_in[10]``       ``u_shard5/scan_in[0]`` (shift mode)       +90.4    +51.5
===================== ========================================== ======== ========

The FF figures equal those of the trial on r21's layout in r22's record.

Other top figures: 554.95 mW; IR drop 1.23% (8.61 mV); clock slew 53.9 ps, port skew 42.5 ps; 0
router violations, 965,978 um, DRC 0; 38,946 cells.

Own checks (``build/checks``): clock skew fails (partition 83.2 ps at SS and 47.6 ps at FF, top
108.5 ps and 73.4 ps, against 30 ps), flat func setup at SS fails (-6.9 ps, TNS -127.9 ps; hold
+19.3 ps), the partition's final utilization fails (58.5% against 56 +- 2%). The rest pass: the
shards' insertion window (+6.6 to +27.9 ps at SS, +13.4 to +29.1 ps at FF), port budgets (lookup
inputs at most 404.0 of 480 ps in ``u_shard1``, outputs 619.2 of 690 ps in ``u_shard7``), flat
timing at FF (+42.2 / +5.5 ps) and in shift mode (SS +271.8 / +19.3 ps, FF +597.1 / +5.5 ps), SLVT
shares (6.9% and 11.3%), the reset check, the floorplan checks of both levels and the sensor
keep-out (0 shapes on 39,477 nets). The planted-fault runs in the log refused their faults (no ``missed`` line). Scan shift simulation: SCAN PASS,
2 chains and 5,471 flops in the partition, 17 chains and 49,790 flops at the top.

Not done
--------

* ``make handoff`` was not run on r23's layouts.
* The ECO's branches for port nets of several loads ran on no layout: the top has no such input
  port net near the limit.
