r18: closing ECOs on r17's layouts, and their sign-off
======================================================

r17 (runs/r17_signoff.rst) routed both levels of the repaired RTL with 0 violations; the partition
failed sign-off on hold and one slew pin, and the top's first closing ECO stopped in its removal of
hold buffers. r18 closes both routed layouts by ECO, with no stage before the route run again. The
layouts are r17's (``/var/cache/upp_run17``, stages of commit e3a91de); the ECO scripts are those of
commits 63ed677 to 7e3a5f8. The runs were made target by target in worktrees of main whose build
folder is r17's (``make -o upp_shard-final ...`` and ``make -o upp_top-final -o
upp_shard-abstract-signoff upp_top-eco``), not as one ``make signoff`` from a clean checkout.

The partition
-------------

The partition's ECO is threshold-voltage swaps alone (``ECO_EDITS_upp_shard=swaps``): three timing
sessions of the routed layout as sign-off times it (the flow's extraction, the sign-off constraints,
func mode, one corner each), slow, fast and slow again (``flow/common/eco_swaps.tcl``). Six swaps,
``build/upp_shard/eco/swaps.tsv``:

================== =================== ==================================================================
cell               to                  reason
================== =================== ==================================================================
input380, input391 BUFx2 RVT           hold at SS -8.1 and -4.4 ps on ``u_engine.g_op_entry[*].stored``
scan_in_buffer_0/1 BUFx2 RVT           ``ECO_SLOW_INPUTS``: the top missed hold by 14.2 ps at SS at shard
                                       0's ``scan_in[1]`` in r17's top ECO sessions
place4052          BUFx2 SLVT          slew 324.0 ps at ``_22844_/B`` (limit 320)
place4632          BUFx2 SLVT          setup +1.4 ps at ``u_lookup.select_stash_payload[17]``
================== =================== ==================================================================

The sessions read SS setup +1.4 to +3.9 ps, SS hold -8.1 to +1.3 ps, FF hold -1.2 to +2.4 ps. The
ECO stage took 179 s, the views 89 s and the sign-off views 179 s. The same three sessions, run again
from commit 3bde756's scripts on the same layout, wrote the same ``swaps.tsv``.

``signoff run signoff/upp_shard.toml -D layout=eco -j 4 --record``, run from a worktree beside main
(so that the lock was compared), 03:30 to 04:13 UTC (``/var/cache/so_r19_shard``):
**SIGNOFF PASS upp_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record**. An earlier run of the same layout from a worktree with no lock beside it (22:14 to 22:59,
``build/signoff/upp_shard``) passed the same 27 groups, lock not applicable.

=================================== ====================================================
check                               result
=================================== ====================================================
setup / hold, func                  SS +3.9 ps / +1.3 ps; 23,914 endpoints timed
slew, capacitance                   0 over
DRC, LVS, routing                   pass (60 of 300 windows), pass, 0 violations
power                               67.4 mW, TT, workload
bench, gatesim, mutants, coverage   pass; survivor 91 (control) stands as before
=================================== ====================================================

Its hold margin at SS is 1.3 ps, less than the 4 to 6 ps by which flat timing read hold inside a
block worse than alone on another design; flat timing of this layout has not been run.

The top
-------

First ECO: swaps alone
~~~~~~~~~~~~~~~~~~~~~~

92 swaps (91 SLVT for setup, 1 RVT for hold) took the sessions' SS setup from -55.0 to 0.0 ps (a
lock-up latch) and SS hold to +10.9 ps; FF hold stayed at -3.2 ps on ``u_shard0/scan_in[1]``, whose
only cell was already RVT. The stage took 1,264 s. Its sign-off (``-D flow`` a copy of the layout,
``-j 10``, 23:00 to 00:53, ``/var/cache/so_r18_top``, no lock beside it): **SIGNOFF FAIL upp_top,
25 passed; failed slack, clocks, electrical**:

* hold at FF -3.2 ps, ``scan_in[1]`` into ``u_shard0/scan_in[1]``;
* clock-pin slew at TT 90.5 ps on ``u_event.bus_valid[0]`` and 60.4 ps on
  ``u_merge.station_op_code[18]`` (limit 60);
* slew at SS 324.9 and 320.7 ps on ``wire11069/A`` and ``wire11075/A``, the buffers at the end of
  ``scan_in[15]`` and ``scan_in[10]`` (limit 320).

DRC (673 of 3,362 windows), LVS, routing, IR and the rest passed.

The misses behind them
~~~~~~~~~~~~~~~~~~~~~~

* ``scan_in[15]`` and ``scan_in[10]`` run 144 um on M5 from their M7 pins at the north edge to a
  BUFx16f at the spine. The port's edge is the constraints' driving cell (BUFx4) into the whole
  net, so the load matters more than the wire: in a timing session at SS, the buffer as BUFx8 gave
  312.5 ps, as BUFx5 310.7 ps, as BUFx2 309.9 ps.
* ``u_event.bus_valid[0]`` hangs on ``clknet_3_2__leaf_clock_delay_0_9_out``, a tree net routed 129
  um on M2 and 45 um on M3 from its BUFx8; ``station_op_code[18]`` is at the end of 137 um of M4
  behind a BUFx16f.

Second ECO: edits, first tries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edits (``ECO_EDITS_upp_top=all``, ``flow/common/eco_edits.tcl``) route only the nets that they
change, with every other signal net held as special wiring with its pins disconnected
(``flow/common/eco_route.tcl``, ``route_changed_only``); the router's own ECO mode had stopped on
r17's partition with DRT-1231 on a pin that no edit touched.

1. The port nets within 5% of the slew limit (17) were to be routed again at three times the width
   and twice the spacing from M4: the router stopped with DRT-0255 at the north pin of
   ``evt_data[17]``. The listing of clock pins through ``set_max_transition -clock_path`` found none,
   though the pin read 90.5 ps in the same session.
2. With the clock pins read one by one and the two clock nets at the wide rule, the route ended
   with 0 violations, but the pins read 90.5 and 62.8 ps at TT (before: 90.5 and 60.4): the net on
   M2 went back to M2, and the wider M4 wire carried more capacitance as it lost resistance.

Second ECO: edits
~~~~~~~~~~~~~~~~~

After the same 92 swaps, the timing sessions (slow, fast, typical) listed, and the ECO made:

* one BUFx2 RVT hold buffer at ``u_shard0/scan_in[1]`` (FF hold -3.2 ps);
* ``wire11069`` and ``wire11075`` from BUFx16f to BUFx5 RVT, chosen by trial in the slow session as
  the largest drive within 1 ps of the lowest transition (324.9 to 310.7 ps, 320.7 to 306.5 ps);
* a BUFx4 LVT clock buffer beside each of the two clock pins; a session with the buffers in place
  read at least 21 ps of hold at FF and 49 ps of setup at SS on the paths of both registers.

The route held 39,225 nets (991,195 shapes, 145,310 pins disconnected) and routed 8 with 0
violations after its passes. The ECO's timing sessions on its extracted layout: SS setup 0.0 ps
(latch), hold +25.6 ps, 0 pins over the slew limit; FF hold +5.1 ps; TT 0 clock pins over 60 ps.

Its sign-off (``-D flow`` a copy of the layout, ``-j 12``, 05:11 to 06:51, ``/var/cache/so_r19_top``,
lock compared): **SIGNOFF FAIL upp_top (not signed off): 28 passed; failed: placement**. The ECO's
legalization had set every LOCKED cell to PLACED after it, the shards and the sensor too, and the
placer's check refused the four north shards for padding (DPL-0011). Every other group passed:

=================================== ====================================================
check                               result
=================================== ====================================================
setup, func                         SS 0.0 ps (lock-up latch ``scan_lockup_12``), TT +29.0, FF +75.1
hold, func and shift                SS +25.6 ps, TT +17.6 ps, FF +5.1 ps
                                    (``u_event.op_data_west[0]`` to ``u_shard2/op_data[0]``)
setup, shift                        SS +294.9 ps
slew, SS                            0 over, worst 315.8 ps (``hold27494/A``, limit 320)
clock-pin slew, TT                  56.1 ps (limit 60); port skew 26.6 ps at SS (limit 50)
IR drop                             VDD 0.74%, VSS 1.23%, VDD_SNS 0.76% (limit 1.5%)
power                               554.3 mW, TT, workload
DRC, LVS, routing                   pass (673 of 3,362 windows), pass, 0 violations on 39,239 nets
=================================== ====================================================

The fix (7e3a5f8) places again only the cells that the legalization held. The ECO was run again
with it; its result and sign-off are in the section below.

Third run of the edits and its sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO with the fix (``make -o upp_top-final -o upp_shard-abstract-signoff upp_top-eco``, 1,893 s
for the ORFS part, beside a CI trial) made the same edits and routed the same 10 nets with 0
violations; its placement check passed inside the ECO. Its picture is ``top_r18_eco.png`` (``make
upp_top-picture``). Its sign-off (``-D flow`` a copy of the layout, ``-j 14``,
``/var/cache/so_r19b_top``) started at 08:26 UTC; its placement group passed, and the run had not
ended when this was written.

Own checks on r18's layouts (in the worktree, ``/var/cache/upp_run17``): the scan shift simulation
of both final netlists (``make scan-sim-top`` with the final databases) gives ``SCAN PASS: 17
chains, 49790 flops``; the SLVT share (``tools/check_vt.tcl``) is 7.5% in the partition (2,309 of
30,810 cells) and 11.2% at the top (4,340 of 38,709). The skew, budget and flat-timing checks were
started once on the layout before the placement fix and stopped when the ECO was run again; they
have not been run on r18's layouts.

Weaknesses
----------

* At the top, the shards' input pins see slow edges that no check judges: in a timing session at
  TT, ``u_shard1/op_data[24]`` reads 577 ps and dozens of ``op_data`` and ``lkp_data`` pins over
  300 ps. The partition's views carry no transition limit, so sign-off does not judge them; inside
  the partition each such pin feeds an input buffer whose own limit is 320 ps. The views' arcs take
  the slew into the delays, but only flat timing would show the inner pins.
* The partition's hold margin at SS is 1.3 ps (above).
* The clock buffers of the ECO stand outside the tree that the flow built and balanced; the own
  skew check has not been run on this layout.
* Neither layout comes from one ``make signoff`` from a clean checkout.
