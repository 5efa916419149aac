top_r07_eco: the top's first ECO, stopped by the router
=======================================================

``make ABSTRACT_SOURCE=6_final NUM_CORES=14 upp_top-eco`` on commit c2e64bb, 14 threads, on
top_r06_route's routed database (``build/upp_top/orfs``, log ``7_eco.log`` of the base variant).
The run stopped in the detailed router's third pass, 1 h 49 min after it started, and wrote no
database.

Why an ECO
----------

top_r06_route's sign-off run failed the static drop (VDD 5.98%, VSS 7.04% against 1.5%), the
clock-pin slew (128.2 ps on 52 pins against 60 ps) and one port register's skew (51.3 ps against
50 ps), and its timing reports missed on the event port's inputs and, at the fast corner, on some
counter and scan paths (hold down to -20.0 ps). A new top from the floorplan takes about 4 hours on
12 threads, so the fixes were written as an ECO on the routed database (``flow/upp_top/eco.tcl``).

The static drop
^^^^^^^^^^^^^^^

The sign-off's voltage file puts each shard's worst node at the middle of the shard, and the
current file shows how its current arrives: the analysis feeds a hardened block's current in at the
middle of each of its supply pins, so each shard's 67.8 mW enters the top's grid along one vertical
line through its centre. From there it had to cross up to 6.3 um of 0.288 um M6 to the nearest M7
strap, go through a V6 array of 6 cuts, run along a 0.544 um M7 strap to an M8 strap every 40 um,
and along 2 um M8 straps to the M9 straps under the bump columns, 10 to 23 um away. The shards'
order of drop follows their centres' distance to the nearest VDD strap (shards 6 and 7 worst, 4 and
5 best)::

    u_shard7,VDD,M1,718.2000,70.9230,0.658147
    u_shard1,VDD,M1,99.3840,70.9230,0.658291
    ...
    u_shard4,VDD,M1,511.9440,332.4570,0.666906

``flow/upp_top/eco_grid.tcl`` replaces the grid above M7 (described in the specification's power
section): 16 um bump pads with a pin on every M9 strap of their net under them, 4 um M9 straps
every 5 um, 1.7 um M8 rows beside each pair of shard M6 pins, an M7 pad from the centre of each
shard pin to its row, and V6 arrays of seven columns. The same static analysis as the sign-off's
(the kit's layer resistances, each shard at 67.8 mW, the top's cells at 11.7 mW spread evenly, the
bumps as the only sources) on top_r06_route's database, in scratch runs:

========================================= ========== ==========
grid                                      VDD        VSS
========================================= ========== ==========
top_r06_route (matches sign-off's 5.98%)  5.98%      not run
ECO grid, first version                   0.93%      1.36%
ECO grid with V6 arrays filled out and
the bottom bump rows (317 + 61 bumps)     0.74%      1.02%
========================================= ========== ==========

The sign-off command's own drop check on the same database (top_r06_route's routing with the ECO
grid, in a scratch results folder: ``signoff run signoff/upp_top.toml -D flow=build/top_eco/gridflow
-D layout=grid --only ir -j 6 --out build/so_top_grid``, 31 min with the workload's power) passes
all three rails::

    drop/VDD      0.74057 % (at most 1.5), 5.18 mV at u_shard7 (718.2, 70.923)
    drop/VSS      1.2283 % (at most 1.5), 8.6 mV at u_sensor (411.216, 200.69)
    drop/VDD_SNS  0.75614 % (at most 1.5), 5.29 mV at u_sensor (406.416, 200.69)
    note: static, with ideal supplies: VDD over its 600 pin shapes on M9; VSS over its 534 pin shapes on M9

VSS is now worst at the sensor, whose own M8 grid meets the core's VSS only through the M7 straps
that cross it, and where the centre VSS bump gives way to the two VDD_SNS bumps. That database is
not a sign-off layout (the grid's M7 pads are not routed around), so the figures are not recorded.
The ECO's grid builds in 12 s.

Timing
^^^^^^

Sign-off times each corner in a session of its own; the ECO session has the slow and fast corners
loaded together, and there the event port's input delays are read against one corner's reference
register, so a rehearsal of the edits on in-session slack put buffers on the wrong bits (per-bit
slack off by up to 80 ps against sign-off's). ``tools/eco_endpoints.tcl`` now writes the slack and
clock arrivals of the routed top from one session for each mode and corner (``make
upp_top-eco-endpoints``, six sessions in parallel, 3 min), and ``flow/upp_top/eco_timing.tcl`` reads
them. Its worst figures match the sign-off run's reports (func SS setup -8.4 ps at ``evt_data[109]``,
hold -1.2 ps at ``evt_data[81]``; FF hold -20.0 ps). The shift-mode sessions read the event
inputs' hold 3.6 ps worse at FF and up to 11.6 ps worse at SS than the func sessions; sign-off's
shift reports had the same figures as func. The ECO takes the worse of the two. The edits::

    [INFO FLW-0890] 1 hold buffers removed from paths short of setup
    [INFO FLW-0891] 153 hold buffers added, 0 endpoints short of room
    [INFO FLW-0897] 7 clock leaves split, 8 buffers added
    [INFO FLW-0893] u_counters.narrow_count[184]$_SDFF_PP0_: -51.4 ps from the mean, moved to clknet_leaf_28_clock_delay_2_8_out (-38.8 ps)
    [WARNING FLW-0895] u_merge.g_station[4].result[29]$_DFF_P_: -45.3 ps from the mean, no nearby net closer
    [INFO FLW-0874] 280 nets routed again

Each delay buffer is counted at 10 ps of hold and 30 ps of slow-corner setup, against targets of
8 ps each. A port register's skew is taken at the middle of its early and late clock arrival,
which gives sign-off's 51.3 ps for ``narrow_count[184]``.

Routing
-------

The detailed router's passes::

    pass 0   53 min   1,162 violations
    pass 1   45 min     924 violations
    pass 2   stopped at its start:
    [ERROR DRT-1231] Pin u_event.op_data_west\[55\]$_DFF_P_/SE does not have access point

The flow's own route of the same top had ended its first pass with 15,689 violations after 45 min;
the ECO's passes took as long as the flow's, so an ECO costs about as much as the top's own
detailed route (2 h 48 min). The pin belongs to a register that the ECO did not change. No database was written
after the edits, so the run left nothing to restart from.

The edits, timed before routing
-------------------------------

The edited database, written by a rehearsal of the same edits, was timed in func mode with one
session for each corner, on top_r06_route's SPEF less the 120 nets whose pins changed, which got
placement estimates like the 160 new ones (a scratch script that reproduces the sign-off run's
figures exactly on the unedited layout)::

    func, ps                      before (routed)            after (estimates)
    SS worst setup                -8.4  evt_data[109]        +2.3 (a flop; a lockup latch reads 0.0, as before)
    SS worst hold                 -1.2  evt_data[81]         +19.2
    TT worst hold                 -8.7  evt_data[33]         +6.7
    FF worst hold                 -20.0 evt_data[33]         -1.9  narrow_count[120] to narrow_count[184]/SI
    event inputs, setup SS        -8.4                       +6.3
    event inputs, hold FF / TT    -20.0 / -8.7               +12.0 / +24.4
    FF hold endpoints below 0     24                         1
    clock pins over 60 ps at TT   52 (worst 128.2)           0 (worst 39.8)
    narrow_count[184] skew SS     -51.3                      -38.1
    worst other port register SS  -45.2 (station 4 result)   -45.2

Timing the unedited layout with the same 120 nets estimated moved the event inputs' slack by -2.7
to +1.5 ps, and read the east leaves' slowest clock pins 11 to 16 ps low. The one new miss comes
from the moved register: its clock now comes 10.9 ps later at the fast corner, and its scan input's
hold fell by 23.9 ps, from +22.0 ps, since the launching register on its old leaf no longer shares
that leaf's clock path with it.

What changes for the next run
-----------------------------

* The port register is moved before the hold buffers are counted, and twice its clock's shift is
  taken off the hold slack of its inputs, so that its scan input gets its buffers.

* ``eco.tcl`` writes the edited database before routing (``7_eco_edits.odb``), so that a failed
  route can be run again without the edits.
* Where the router stops with DRT-1231, the wires of the named pin's instance's nets are destroyed
  and the router runs again.

Not run
-------

Final report, GDS, sign-off and the own checks of the ECO layout: the run wrote no database. The
static drop of the ECO grid on the routed ECO, and the timing of the edits after routing, are
unmeasured; the figures above are estimates.
