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
block worse than alone on another design. Flat timing of both levels (own checks, below) reads hold
+22.4 ps at SS and +6.4 ps at FF, its worst paths inside the copies.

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
``/var/cache/so_r19b_top``), 08:26 to 09:59 UTC, lock compared: **SIGNOFF PASS upp_top: 29 passed;
not applicable: frozen, antenna, rebuilt, faults, record**. Placement passed (4 of 4), and every
figure in its report equals the second run's (table above) but the RTL simulation's time: setup
0.0 ps at SS on the lock-up latch, hold +5.1 ps at FF, slew worst 315.8 ps, clock-pin slew 56.1 ps,
port skew 26.6 ps, IR drop 0.74% / 1.23% / 0.76%, 554.3 mW, DRC on 673 of 3,362 windows, LVS and
routing clean. The drc group took 5,626 s of the run, the routing group 3,980 s. Its 19 figures are
the upp_top rows of ``runs/signoff.csv``: the run's ``--record`` wrote them into the worktree's copy,
and they were copied from its ``report.json`` into main.

Own checks on r18's layouts (in the worktree, ``/var/cache/upp_run17``): the scan shift simulation
of both final netlists (``make scan-sim-top`` with the final databases) gives ``SCAN PASS: 17
chains, 49790 flops``; the SLVT share (``tools/check_vt.tcl``) is 7.5% in the partition (2,309 of
30,810 cells) and 11.2% at the top (4,340 of 38,709). The skew, budget and flat-timing checks were
started once on the layout before the placement fix and stopped when the ECO was run again; their
run on the signed-off layouts is in the section below.

Own checks on the signed-off layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j 6 -k own-checks CHECK_DIR=build/checks_r19`` from main at commit 419933b, with ``build``
linked to r17's folder (``/var/cache/upp_run17/checks_r19``), on both levels' ``eco`` layouts after
the third run, 14:42 to 14:52 UTC: 10 of 15 checks pass.

=================================== ====================================================
check                               result
=================================== ====================================================
SLVT share                          pass: partition 7.5%, top 11.2% (at most 35%)
partition floorplan                 **fail**, 12 of 13: utilization 58.2% of the 196.56 x 138.24 um
                                    core against 56 +- 2% (``check-floorplan`` on r17's placement:
                                    56.0%, 13 of 13)
top floorplan                       pass, 9 of 9: channels 9.70 to 9.74 um, sensor keep-out 0 cells,
                                    0 shapes below M7 on 39,235 nets
reset simulation                    pass: no control output X or Z after three resets
clocks, partition                   **fail**: skew 61.5 ps at SS (``u_engine.g_image[1].word[285]`` at
                                    414.6 ps, ``u_ingress.g_storage[0].stored[20]`` at 353.1 ps),
                                    51.2 ps at FF, limit 30
clocks, top                         **fail**: skew 98.8 ps at SS, 73.7 ps at FF; shards 0 to 3 at
                                    +43.8 to +48.0 ps from the top's mean at SS (+38.1 to +40.6 at
                                    FF), shards 4 to 7 at +18.9 to +28.3 (+17.7 to +25.4), window 30;
                                    ref_clk 100.2 ps at SS against 300
port budgets, func and shift        pass: 2,592 and 32 shard pins, 0 over; lookup inputs of shards 6
                                    and 7 373.5 and 374.1 ps of 480, outputs of shard 7 632.1 of 690
flat timing, func, SS               **fail**: setup -19.9 ps, TNS -851.9 ps, hold +22.4 ps
flat timing, func, FF               pass: setup +45.7 ps, hold +6.4 ps
flat timing, shift, SS and FF       pass: setup +294.9 / +608.6 ps, hold +22.4 / +6.4 ps
=================================== ====================================================

Every driver with a load was annotated in the four flat sessions (4,669 without a load excused).
The worst flat path at SS runs from ``evt_data[74]`` through six hold buffers and its input buffer
to ``u_event.arrival_data[74]``: the input delay of 550 ps counts from its reference register,
``u_shard6/u_engine.g_image[0].word[33]`` at 716.7 ps, and the capturing register's clock arrives
at 612.1 ps after the period, so 1,582.9 ps of arrival meet 1,563.0 ps required. The reference is
the register nearest the mean clock arrival: flat timing takes that mean over the shards' 43,832
clock sinks as well, which the partition's views hide from sign-off (its report gives a mean
arrival of 640.9 ps at SS). The shards' registers stand later than the top's because the tree
inside each shard adds its 393.5 ps at SS to a clock pin at 310.0 to 339.1 ps.

Weaknesses
----------

* At the top, the shards' input pins see slow edges that no check judges: in a timing session at
  TT, ``u_shard1/op_data[24]`` reads 577 ps and dozens of ``op_data`` and ``lkp_data`` pins over
  300 ps. The partition's views carry no transition limit, so sign-off does not judge them; inside
  the partition each such pin feeds an input buffer whose own limit is 320 ps. The views' arcs take
  the slew into the delays, but only flat timing would show the inner pins.
* The partition's hold margin at SS is 1.3 ps (above).
* The clock buffers of the ECO stand outside the tree that the flow built and balanced; the own
  skew check misses on this layout (above), as it did on r17's and release 1.0's.
* Neither layout comes from one ``make signoff`` from a clean checkout.
* The hand-off (``make handoff`` on these layouts, from commit 0ecdcff, ``PASS manifest: 28 views``)
  writes the top's timing views in the flow's mode, with ``scan_en`` free, not in func or shift
  mode. Its GDS check reads the partition as 196.560 x 140.423 um, 23 nm taller than its LEF.
* The kit's FF library of the RVT simple cells is a newer release under the old file name, and in
  the hand-off's three-corner constraint sessions OpenSTA finds some of its arcs (HAxp5, XOR2,
  XNOR2) missing from the SS library (STA-1111). Sign-off and the own checks load one corner a
  session.
* The own port-budget check loads its timing through the same script as the clock checks, which
  has no counterpart of flat timing's handling of clock gates whose SE is held at 1 in shift mode,
  so its shift-mode run may leave paths behind such gates untimed; this was not examined.
