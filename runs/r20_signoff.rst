r20: make signoff from a clean checkout, the partition signed off
=================================================================

The first layout run of the flow as it stands after r18: one ``make signoff`` in a fresh clone of
main (``/work/r20``) with an empty build folder of its own (``/var/cache/upp_r20``), started at
15:01:14 UTC on commit 419933b. At 15:37, while the partition's global route ran and before any stage
read the changed files, the clone was brought to bbcb6d0, whose top clock-tree change reads the
partition's mean register insertion from its early views. That commit changes no file or variable
that a stage before the partition's early views reads, so every stage ran on bbcb6d0's inputs. The
partition's flow includes f5a8f8b (30 ps more hold asked of its inputs, a 35% slew margin), which
no layout had run before.

Stage times (``build/stage_times.tsv`` of the run)
--------------------------------------------------

=========== ================ =================== ========= =======
level       stage            start (UTC)         seconds   threads
=========== ================ =================== ========= =======
upp_shard   synth            15:01:17            117       6
upp_shard   floorplan        15:03:18            108       6
upp_shard   place            15:05:09            448       6
upp_shard   placecheck       15:12:40            108       1
upp_shard   cts              15:12:40            515       6
upp_shard   grt              15:21:18            1,039     6
upp_shard   abstract_early   15:38:39            95        6
upp_shard   route            15:38:39            11,330    6
upp_shard   final            18:47:32            223       6
upp_shard   eco              18:54:04            234       6
upp_shard   abstract         18:58:00            147       6
upp_shard   abstract_signoff 19:00:29            287       6
upp_top     synth            15:41:03            178       13
upp_top     floorplan        15:45:01            163       13
upp_top     place            15:48:36            991       13
upp_top     placecheck       16:05:49            823       1
upp_top     cts              16:05:46            438       13
upp_top     grt              16:20:13            1,819     13
upp_top     route            16:51:08            12,438    13
=========== ================ =================== ========= =======

The partition's detailed route ran beside the top's stages and its route, 19 threads on 15 cores,
and took 3 h 9 min against r17's 2 h 27 min. Its passes left 11,025, 1,635, 1,162, 65, 9, 9 and 0
violations (r17: 10,938, 1,670, 1,096, 42, 1, 1, 0).

The partition
-------------

Global route (the stage's own sessions, the flow's mode): setup +8.8 ps at SS, hold +15.0 ps at SS
and +10.3 ps at FF. The closing ECO's sessions on the routed layout (``build/upp_shard/eco``) read
setup +12.2 ps and hold +28.5 ps at SS, hold +5.5 ps at FF, no pin over its transition limit, and
made one swap, ``scan_in_buffer_1`` to RVT, which ``ECO_SLOW_INPUTS`` asks for. r17's partition had
missed hold at SS by 8.1 ps and one slew pin before its ECO; f5a8f8b's input hold and slew margin
remove both in the flow.

``signoff run signoff/upp_shard.toml -D layout=eco -j 4 --record`` (``build/signoff/upp_shard`` of
the run, about 19:05 to 20:00 UTC, lock compared): **SIGNOFF PASS upp_shard: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record**. Setup +12.2 ps and hold +28.5 ps at
SS, hold +5.5 ps at FF, shift setup +3,493.6 ps; worst slew 271.5 ps (limit 320); clock-pin slew
44.5 ps, port skew 22.9 ps; IR drop 0.22% / 0.22%; 0 router violations, 325,077 um; 31,774 cells,
58.5% utilization; 67.5 mW; mutants 30 of 30 and 19 of 20 (survivor 91, as before); coverage 99.3%
/ 98.6%. The run's ``--record`` wrote its figures into the clone's ``runs/signoff.csv``; main's
keeps r18's, the pair that the top's sign-off read. This is the first partition layout signed off
from one ``make signoff`` on a clean checkout, with no ECO but the one swap of its scripted ECO
stage.

The top
-------

The tree stage read the partition's mean register insertion from its early views, 364.8 ps at SS,
where the midpoint of the same views' shortest and longest clock path is 348.4 ps (303.5 and 393.2
ps). Its delay chains put the top's registers at 734.1 to 756.8 ps against a target of 743.5 ps,
the shard pins at 378.7 ps on average; r17's tree aimed at 730.4 ps with the shard pins at 378.2 ps.
On r17's layouts the same measure gave 374.7 ps on the early views and 393.5 ps on the routed
partition, so the early views still put the mean about 19 ps early, and the routed top's registers
came out about 45 ps earlier than the tree stage estimated, its shard pins about 52 ps earlier. Whether r20's
routed top meets the own insertion window is not known until it is extracted.

Global route converged with no overflow (1,049,995 um, 403,586 vias). The stage's sessions on its
routes, in the flow's mode (30 ps more hold asked of the core_clk inputs than sign-off asks), read
setup -18.5 ps at SS and hold +4.6 ps at FF after four hold rounds, against r17's -18.5 and +8.0 ps;
the stage warned that hold stayed under its 8.3 ps floor (FLW-0902). The worst hold paths are event
inputs into ``u_event.arrival_data``.

The detailed route started at about 16:50 on thirteen threads; its first pass took 1 h 4 min and
left 15,852 violations, and the route ended with 0 after 3 h 27 min. The top's final stage was running when this record was written; its closing ECO and sign-off had
not run, and they cannot end before the session does.
