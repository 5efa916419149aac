top_r09_eco: the top's ECO routed in a session of its own, and its threshold swaps
=================================================================================

``make ABSTRACT_SOURCE=6_final NUM_CORES=14 upp_top-eco`` on commit dd547e3, 14 threads, on
top_r06_route's routed database; then ``make ABSTRACT_SOURCE=6_final NUM_CORES=4 upp_top-eco-vt``
on commit c3f1746 and then, with the macros relocked and the top-alone paths added, on commit ddead23. The ECO's edits read slack from one top session for each mode and
corner, as before, and now also from flat timing of both levels (four sessions); every signal
wire was then removed and the top routed again from the global route's guides in a session of its
own (``flow/upp_top/eco_route.tcl``). The route converged; no DRT-1231.

The edits
---------

::

    [INFO FLW-0890] 1 hold buffers removed from paths short of setup
    [INFO FLW-0893] u_counters.narrow_count[184]$_SDFF_PP0_: -51.4 ps from the mean, moved to clknet_leaf_28_clock_delay_2_8_out (-38.8 ps)
    [WARNING FLW-0895] u_merge.g_station[4].result[29]$_DFF_P_: -45.3 ps from the mean, no nearby net closer
    [INFO FLW-0891] 162 hold buffers added, 0 endpoints short of room
    [INFO FLW-0899] place20162: BUFx3_ASAP7_75t_L to BUFx8_ASAP7_75t_L (114.3 ps on a path at -29.6 ps)
    [INFO FLW-0899] place20161: BUFx2_ASAP7_75t_L to BUFx6f_ASAP7_75t_L (110.0 ps on a path at -29.6 ps)
    [INFO FLW-0899] place20202: BUFx3_ASAP7_75t_L to BUFx8_ASAP7_75t_L (115.4 ps on a path at -29.0 ps)
    [INFO FLW-0899] place20201: BUFx2_ASAP7_75t_L to BUFx6f_ASAP7_75t_L (134.5 ps on a path at -29.0 ps)
    [INFO FLW-0900] 4 buffers upsized on flat setup paths into the shards
    [INFO FLW-0897] 7 clock leaves split, 8 buffers added
    [INFO FLW-0874] 300 nets changed by the edits
    [INFO FLW-0876] 36966 signal wires removed

Against top_r08_eco, flat timing added six hold buffers (162 against 156; the flat sessions found
misses at the event and header inputs, counter scan inputs and ``u_event.op_data_east[90]/SI``
that the top alone reads as met) and the four upsized buffers: the last two stages of the
dispatch's east lanes 18 and 26 into shards 6 and 7, which flat timing of top_r06_route gave
-29.6 and -29.0 ps.

The ECO's upsizing saw only the worst path to each endpoint. A flat probe through shard 7's
``lkp_data[38]`` pin on top_r06_route found a second lane at -16.3 ps behind bit 18's -29.6 ps to
the same compare register; with every path listed (``ECO_PATHS=all``) eleven lanes miss, from
-29.6 to -1.3 ps. Rather than route again, ``upp_top-eco-vt`` gives each top cell on such a path
its SLVT twin, which has the same footprint and pins. Rehearsed on top_r06_route's database
(57 cells; flat timing with top_r06's SPEF, since no wire moves), the lane-38 path went from
-16.3 to +42.1 ps and lane 18's from -29.6 to +27.6 ps; func SS setup WNS 0.0 ps (a latch), TNS 0.

Routing
-------

``eco_route.tcl`` removed 36,966 signal wires and routed the top from the global route's guides on
14 threads. The router's own lines, pass by pass::

    [INFO DRT-0199]   Number of violations = 15719.   (pass 0, 50 min 57 s)
    [INFO DRT-0199]   Number of violations = 2694.    (pass 1, 54 min 59 s)
    [INFO DRT-0199]   Number of violations = 1899.    (pass 2, 26 min 32 s)
    [INFO DRT-0199]   Number of violations = 44.      (pass 3, 18 min 32 s)
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.       (pass 7, stubborn tiles, 9 min 43 s)
    [INFO DRT-0267] cpu time = 32:55:09, elapsed time = 02:50:42, memory = 19496.87 (MB), peak = 25049.04 (MB)
    Total wire length = 877548 um.

The two markers that held for three passes were an M4 spacing between VSS and the root net of a
merge tag gate's tree, and an M1 spacing between two signal nets. The run followed the flow's own
route of the same placement (15,689 / 2,719 / 1,970 / 28 / 6 / 6 / 0) and never stopped on a pin.
The whole stage took 3 h 15 min (edits 12 min, route 2 h 51 min, final report and GDS 31 min).

Threshold swaps
---------------

Flat timing of the ECO's layout (build/checks_r09_eco) missed func SS setup by 39.3 ps (TNS -133.0)
on the dispatch's east lanes into shards 6 and 7: the new route changed those lanes' wires, and the
upsizing had covered only lanes 18 and 26. Hold was -5.4 ps at SS (``evt_data[82]``), +5.7 ps at
FF; shift mode passed.

``make upp_top-eco-vt`` ran twice. The first run swapped 52 cells from the flat sessions' list.
Its sign-off run without the DRC group (build/so_top_r09, stopped once the second was needed) gave:

* ``placement`` FAIL, ``check_placement: padding (4): u_shard1, u_shard3 and 2 more``. The ECO's
  legalisation had held every placed cell LOCKED and then set every LOCKED cell PLACED, so the nine
  macros and 8,050 tap cells, which the flow had LOCKED, came out PLACED (counted in top_r06's
  6_final.odb and in the ECO's 7_eco_edits.odb). None moved. eco_vt.tcl now locks them again.
* ``slack`` setup -17.2 ps at SS, ``u_dispatch.lkp_data_east[62]`` to ``u_shard7/lkp_data[62]``,
  while flat timing read the same path at +46.8 ps. The wire from the last repeater to the pin has
  35.9 fF and 5.5 kOhm in seven segments in both the flow's SPEF and the sign-off's extraction; on
  the views it takes 102.8 ps with a 312.6 ps edge at the pin, flat next to nothing. The flat
  session reports 6,043 drivers unannotated and 2,063 partly annotated. The second run also took
  the paths into the shards from two top-alone sessions on the sign-off's views.

The second run::

    [INFO FLW-0910] 57 cells swapped to SLVT, 10 on such paths already SLVT or without a twin
    [INFO FLW-0911] 8059 macros and tap cells LOCKED again

(11 INVx4, 13 BUFx3, 10 BUFx6f, 8 BUFx2, 7 BUFx5, 4 BUFx10, 3 BUFx16f and 1 BUFx8; the worst path
before them at -39.3 ps flat.) 22 min 38 s with the final report and GDS.

Figures
-------

Sign-off without the DRC group on top_r09_eco (``signoff run signoff/upp_top.toml --only`` every
group but drc, ``-j 7``, build/so_top_r09v2; the partition's views with the derates), the tool's
lines::

    PASS  placement    4 of 4 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 17 pins over; worst input53/A 0.4137 ns (at most 0.32), hold25869/A 0.4112 ns (at most 0.32)
    OPEN  slack        29 of 30 items passed
            fail setup/func/SS: -0.001717 ns (at least 0), res1_ready to u_merge.g_stream[1].out_register[21]$_DFFE_PP_/D; 1 of 14170 endpoints miss
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row upp_top:clocks: remove the row
    FAIL  ir           3 of 4 items passed
            fail pending/*: nothing fails under the pending row upp_top:ir: remove the row
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed

and lock, size, structure, design, coverage, crossings, bench (16 of 16), grid, equiv, parasitics,
corners, rtl, power, macros, constrained, exceptions and sdc passed; routing passed 6 of 6 (after splitting two tiles whose markers lay near their edges into
sub-tiles; 3,038 s), levels and goals passed, faults N/A, and record erred (runs/signoff.csv has
no row of the top until a run with --record). Verdict line: ``SIGNOFF FAIL upp_top (not signed
off): 24 passed; failed: ir, clocks, electrical, record; open: slack; not applicable: frozen,
antenna, rebuilt, faults; not run: drc``. Clock-pin slew 41.6 ps at TT (limit 60), port skew
46.7 ps at SS (limit 50, u_merge.g_station[4].result[29]); power 556.2 mW; setup -1.7 ps, hold
+1.3 ps. The two pending
rows that nothing failed under (clocks, ir) are removed. Slack from the run's reports (worst of the
paths listed per group), func: setup SS -1.7 / TT 0.0 / FF +52.2 ps, hold SS +4.3 / TT +4.0 / FF
+1.3 ps; shift: setup SS +354.2 / FF +629.8 ps, hold as func. Static drop (the run's own analysis,
bumps as sources): VDD 0.74% (5.18 mV), VSS 1.23% (8.60 mV), VDD_SNS 0.76% (5.29 mV).

The DRC group alone on the ECO layout before the threshold swaps (``-D layout=eco --only drc -j 8``,
build/so_top_drc_eco)::

    PASS  drc          3 of 3 items passed, 6575 s
            note: the deck ran on 673 of the die's 3362 windows; --seed draws others
            note: 662438 markers lie in 16 rules that stock blocks break too, and are not judged

Own checks on top_r09_eco with shard_r12_eco (``make -k own-checks CHECK_DIR=build/checks_r09v2``):
flat timing func SS setup 0.0 ps (a latch), TNS 0, hold -5.4 ps (``evt_data[82]``); func FF +113.9
/ +5.7 ps; shift SS +837.8 / +10.2 ps; shift FF +913.5 / +4.2 ps. Budgets: the lookup inputs of
shards 6 and 7 use 539.8 and 521.8 ps of 480 ps, the worst output 632.6 of 690 ps, shift mode 0 of
16 over. Skew (own limit 30 ps): top 104.9 ps SS, 77.7 ps FF; west shards' registers 62.0 to 68.0
ps after the top's mean at SS. SLVT 11.7% (4,318 of 36,775 cells). Floorplan, channels (9.70 to
9.74 um), keep-out (0 cells, 0 shapes below M7 over the sensor on 37,263 nets), four-state
simulation after reset: pass.

Not run
-------

A complete sign-off run of the top (its DRC group ran apart, on the layout before the swaps), the
scan shift simulation on this netlist (the chains are those of top_r06's placement, simulated in an
earlier session), the own checks' planted-fault runs on this layout, and the timing of the top on
the views with the derates before this session's edits were chosen (the ECO read the plain views
and flat timing).
