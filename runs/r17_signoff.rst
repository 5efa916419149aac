r17: make signoff on the repaired RTL, from an empty build folder
================================================================

The layout run for the three RTL repairs (a core register access after a ref_clk reset alone, the
core outputs low at the edge at which a core reset acts, the 4-move retry walk after a delete). It
ran as one ``make signoff`` in a worktree of main with its own build folder
(``/var/cache/upp_run17``), started at 15:37:58 UTC, on a machine whose earlier build folders were
gone, so every stage ran. The RTL was copied into the worktree at the start and is byte for byte
that of commits b305ab6, d555df9 and 5d9346a; the worktree was checked out at e3a91de (the same RTL,
with the testbench and documents) before the partition's sign-off started, so sign-off read that
commit's bench. ``stage.sh`` fingerprinted every stage's inputs.

Stage times (``build/stage_times.tsv`` of the run)
--------------------------------------------------

=========== ================ =================== ========= =======
level       stage            start (UTC)         seconds   threads
=========== ================ =================== ========= =======
upp_shard   synth            15:37:58            108       6
upp_shard   floorplan        15:39:48            95        6
upp_shard   place            15:41:26            329       6
upp_shard   placecheck       15:46:57            66        1
upp_shard   cts              15:46:57            353       6
upp_shard   grt              15:52:53            889       6
upp_shard   abstract_early   16:07:44            70        6
upp_shard   route            16:07:45            8,795     6
upp_shard   final            18:34:22            215       6
upp_shard   abstract         18:37:59            108       6
upp_shard   abstract_signoff 18:39:49            255       6
upp_top     synth            16:09:29            140       13
upp_top     floorplan        16:12:34            132       13
upp_top     place            16:15:19            865       13
upp_top     placecheck       16:30:23            718       1
upp_top     cts              16:30:20            420       13
upp_top     grt              16:42:53            1,574     13
upp_top     route            17:09:34            12,004    13
=========== ================ =================== ========= =======

The top reached its detailed route 1 h 31 min after the start, as in r16.

The partition
-------------

Detailed route: 0 violations after 2 h 21 min of routing (passes 10,938, 1,670, 1,096, 42, 1, 1,
0), 322,897 um of wire, 347,758 vias, peak 17.4 GB. Its picture, from ``make upp_shard-picture
PICTURE_STAGE=6_final ROUTED=1`` in the run's worktree, is ``shard_r17_route.png``.

``signoff run signoff/upp_shard.toml -j 4 --record``, started by ``make signoff`` at 18:44 and
done at 19:32 (48 min, the mutants group last): **SIGNOFF FAIL upp_shard: 25 passed; failed: slack,
electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record**
(``build/signoff/upp_shard`` of the run). The run wrote its 17 figures into the worktree's
runs/signoff.csv; main's runs/signoff.csv keeps the signed-off r15 layout's figures.

=================================== ====================================================
check                               result
=================================== ====================================================
hold, func and shift                SS -8.1 ps (7 of 11,873 endpoints, -39.1 ps in all),
                                    TT -0.2 ps (1), FF -1.2 ps (2); every one from
                                    ``op_data`` into ``u_engine.g_op_entry[*].stored``
setup, func                         SS +1.4 ps, TT +125.3 ps, FF +189.8 ps
slew                                SS 324 ps on ``_22844_/B`` (limit 320), TT and FF pass
clock-pin slew, port skew           45.7 ps at TT (limit 60), 24.0 ps at SS (limit 50)
IR drop                             VDD 0.22%, VSS 0.23% (limit 0.5%)
power                               67.4 mW, TT, workload
DRC, LVS, routing                   pass (258 rules), pass, 0 violations on 31,820 nets
bench, gatesim, mutants, coverage   pass; gatesim on both netlists (2,540 s); mutants
                                    30 of 30 and 19 of 20; lines 99.3%, branches 98.6%
=================================== ====================================================

The hold misses are input paths. ``op_data[0]`` arrives 20 ps after the ports' reference register
(``u_ingress.g_storage[2].stored[7]``, clock at 369 ps at SS) and reaches
``u_engine.g_op_entry[1].stored[0]`` through one port buffer (437.6 ps); that entry's clock comes
through its clock gate, the gated branch and one levelling buffer at 436.0 ps. The flow's repair
had left these endpoints within its 12 ps margin on the global-route estimate, and extraction took
the rest. r16's partition, with the old engine, met hold by 5.7 ps on another tree. The slew miss is
one gate input whose net the estimate gave less coupling than extraction.

Fix for the next run (commit f5a8f8b): the partition's flow asks 30 ps more hold of its inputs than
sign-off does (``flow/upp_shard/upp_shard.sdc``, as the top does for its core_clk inputs) and sizes
its drivers with a 35% slew margin (``flow/upp_shard/config.mk``, as the top does). Both count from
the partition's synthesis, so they need the partition's stages again; r17 went on with the layout it
had. The 7 endpoints and the one pin would also suit a closing ECO on the routed partition, which
the flow does not have for hold; none was run, since its route and the partition's sign-off (about
an hour together) would not have ended before the session's landing, and the partition's ECO route
beside the top's (24.6 GB) risked the top's route for memory.

The top
-------

Global route: no overflow, 1,050,465 um, 403,375 vias. The repair after global routing inserted 592
buffers on 545 nets; the stage's repair 179 hold buffers and the hold rounds 13 more, after which
hold on the stage's own routes stayed at 8.0 ps at FF (``FLW-0902``, under the 8.3 ps floor) and
setup read -18.5 ps at SS, both in the flow's mode (r16: +6.9 and -19.2 ps).

Detailed route, on thirteen threads beside the partition's route (to 18:34) and sign-off (to
19:32) and CI trials:

========== ============ ======== ================
pass       violations   minutes  r16 (violations)
========== ============ ======== ================
0          15,760       57.4     16,253
1          2,629        64.6     3,000
2          1,842        33.1     1,980
3          40           17.7     78
4          16           2.5      5
5          13           0.6
6          0            19.4
========== ============ ======== ================

**0 violations** after 3 h 15 min 18 s of routing (the route stage: 12,004 s, ending 20:29), 966,704
um of wire, 545,400 vias, peak 24.6 GB. The final stage took 1,299 s (20:30 to 20:52).

The closing ECO (``make upp_top-eco``) ran for the first time end to end and stopped with an error.
Its timing sessions (flow's extraction, func mode, the partition's sign-off views of this failing
layout; ``build/upp_top/eco/slacks_*.tsv``) read:

=========== ============================================= ==========================================
corner      worst setup                                   worst hold
=========== ============================================= ==========================================
SS          -55.0 ps, ``u_event.arrival_data[79]``        -14.2 ps, ``u_shard0/scan_in[1]``
            (708 endpoints under 150 ps)
FF          +75.1 ps, ``scan_lockup_13``                  -11.2 ps, ``u_shard0/scan_in[1]``
=========== ============================================= ==========================================

The event inputs miss setup at SS, as the global route's -18.5 ps foretold, now by up to 55 ps on
extracted wires, each behind one or more hold buffers. The edit took one hold buffer out of each of
nine event-input paths (``FLW-0909``, ``arrival_data[0]`` at -15.0 ps to ``arrival_data[114]`` at
-36.2 ps) and then stopped in ``remove_buffers`` with ``GRT-0703`` ("No segment was found in the
routing that connects to the pin position", ``flow/upp_top/eco.tcl`` line 144): the buffers are
removed while the global router's incremental mode holds the routed nets, whose wires still end at
the removed buffer's pins. The removals need the nets' wires destroyed first (as the added buffers'
nets are) or the removal outside the incremental session; that fix has not been made or tried. No
variant database was written, so the top's sign-off and the own checks did not start
(``make: *** [Makefile:227: signoff] Error 2``).

Not done
--------

* The partition is not signed off: the next run rebuilds it with the flow fixes above.
* The top's closing ECO (stopped by ``GRT-0703``, above), its sign-off and the own checks. The
  event inputs' setup window at SS (-55.0 ps) and the core scan input of shard 0 (-14.2 ps hold)
  need fixes at their cause as well as the ECO's removal fix; the next run rebuilds both levels with
  the flow fixes of f5a8f8b.
* ``make signoff`` does not fit in one session: the top's route ended 4 h 52 min after the start,
  and the final stage (about 20 min), the ECO and the top's sign-off (1 h 41 to 1 h 57 min in the
  release runs) follow, about 7 h 15 min in all.
