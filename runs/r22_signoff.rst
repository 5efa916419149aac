r22: the setup miss after the top's port-net routes, and one sign-off of both levels
===================================================================================

One ``make signoff`` in a clean clone of commit 8aaff75 (``/work/r22``), started at 20:59 UTC on
2026-12-30. Its build folder, ``/var/cache/upp_r22``, began as a copy of r21's
(``/var/cache/upp_r21``: one ``make signoff`` from a clean clone of 756eea4, with 3bce59b's ECO).
Each stage is redone when the content of its inputs changes (``flow/common/stage.sh``). Between
756eea4 and 8aaff75 only the ECO scripts changed, so every stage up to the top's final stage kept
r21's database: the stage script printed "inputs unchanged, keeping" for the partition's synth,
floorplan, place, placecheck, cts, grt, early views, route and final stages and for the top's synth,
floorplan, place, cts, placecheck, grt, route and final stages. The partition's ECO stage hashes the
ECO scripts as well, so it ran again (its swaps alone), as did its views, the top's ECO and both
sign-off runs and the own checks. The stages that ran are in ``build/stage_times.tsv``; r21's are in
``build/stage_times_r21.tsv``.

The setup miss of r21
---------------------

r21's top sign-off (3bce59b's ECO) passed ``electrical`` and failed ``slack``: setup in func mode at
SS -16.2 ps, ``evt_data[47]`` to ``u_event.arrival_data[47]``, 1 of 14,170 endpoints. The path
(sign-off's ``timing/func/SS/setup.rpt``, and a timing session at SS on each layout,
``/var/cache/diag22``, scratch scripts not committed):

================================================ ============== ===============
item                                             r21 before ECO r21 after ECO
================================================ ============== ===============
``evt_data[47]`` net capacitance                 29.4 fF        39.9 fF
port net delay / slew at ``hold28681/A``         73.1 / 170.8 ps 96.0 / 175.5 ps
``hold28681`` delay                              63.3 ps        72.6 ps
setup slack                                      +17.02 ps      -16.18 ps
================================================ ============== ===============

The capacitance by coupled net (the extracted SPEF of each layout): before the ECO, 11.67 fF to
ground and 16.21 fF to ``evt_data[53]``; after it, 6.03 fF to ground, 16.21 fF to ``evt_data[53]``
and 16.16 fF to ``evt_data[49]``. ``evt_data[47]`` runs on M7 at x = 201.152 um from 262 to 403 um;
``evt_data[53]`` lies on the track west of it (201.088 um), and 3bce59b's ECO routed
``evt_data[49]`` again on the track east of it (201.216 um) for 139 um. Its guides were seven gcells
wide around the port's column, in channel 0, whose M7 carries a long run on nearly every second
track from 198.4 to 206.5 um; the router took the free track next to ``evt_data[47]``.

The fix (8aaff75)
-----------------

``port_guides`` (``flow/common/eco_route.tcl``) puts a rerouted port net's long run one gcell wide
in the nearest gcell column in which no M7 shape, signal or supply, lies along the run, nor in the
columns on either side (``top_layer_occupancy``), within 40 gcells of the port's; runs already
chosen count too. Short runs on M6 join the port's and each load's column to it. Port nets are
routed again whatever the number of their loads, with a branch and a pin stack for each load
(``flow/common/eco_edits.tcl``).

Trial on r21's final layout with r21's own swap and slack lists (scratch variant, not committed),
extracted with OpenROAD's RCX and the platform's rules and timed one corner a session as sign-off
times it:

* the same six nets routed again, at 2 to 24 gcells from their ports' columns, over the shards
  beside channel 0 and channel 2 and beside the east edge; 0 router violations; each 143.7 to
  148.4 um of M7 and 1.5 to 27.2 um of M6;
* ``evt_data[47]`` 28.94 fF again (16.21 fF to ``evt_data[53]``, nothing to ``evt_data[49]``); the
  six rerouted nets 18.3 to 21.3 fF, almost all to ground;
* func, SS: setup WNS 0.00 ps (the lock-up latches ``scan_lockup_12`` and ``_14``, as before the
  ECO), ``evt_data[47]`` +17.06 ps, hold +19.34 ps; FF: setup +48.04 ps, hold +8.10 ps;
* hold at FF on the rerouted nets' worst paths: ``evt_valid`` +18.05, ``evt_data[49]`` +19.52,
  ``evt_data[80]`` +34.82, ``scan_in[15]`` +38.62, ``scan_in[10]`` +51.50, ``scan_in[14]`` +69.09 ps;
* no input port net's pin over 310.2 ps at SS (``evt_data[93]``, ``hold28705/A``).

No input port net of the top has more than one load (a session on r21's final layout listed none),
so the branches for several loads were not exercised on a routed layout.

Result
------

The run reached its verdict at both levels, with the lock compared. ``make signoff`` itself exited
non-zero, because three own checks miss their targets, as before (below). The machine that ran it
was replaced before the next session: ``/work/r22`` and its build folder, with every report and log,
did not survive. The figures below were read from the run's reports (``build/signoff/*/report.json``
and the reports beside it, the ECO's log, ``build/checks``) before then. The ``--record`` runs wrote
their figures into the clone's ``runs/signoff.csv``, which was lost before it was copied, so main's
``runs/signoff.csv`` keeps r18's rows.

The top's closing ECO (``build/upp_top/eco``, 2,141 s) listed the same six port nets as the trial
and routed them again in the same columns: ``evt_valid``, ``evt_data[49]``, ``evt_data[80]``,
``scan_in[14]``, ``scan_in[15]`` and ``scan_in[10]``, with their long runs at x = 191.52, 209.19,
189.24, 811.11, 814.53 and 604.77 um, 143.7 to 148.4 um of M7 each, 0 router violations. It also
sized three port-net buffers down (``wire11065``, ``wire11063`` and ``wire11069``, BUFx16f to
BUFx5), added four clock buffers beside register clock pins over the clock slew limit, and made 139
threshold-voltage swaps. The partition's ECO made its one swap again.

Verdicts:

* ``signoff run signoff/upp_shard.toml -D layout=eco -j 4 --record``: **SIGNOFF PASS upp_shard: 28
  passed; not applicable: frozen, antenna, rebuilt, levels, faults, record**. Setup +12.2 ps and
  hold +28.5 ps at SS, hold +5.5 ps at FF, shift setup +3,493.6 ps; worst slew 271.5 ps; 0 router
  violations on 32,785 nets, DRC 0 on 60 of 300 windows, LVS passes; IR drop VDD 0.221%, VSS 0.224%;
  67.48 mW; clock-pin slew 44.5 ps, port skew 22.9 ps; cell area 4,566.98 um2, 325,077 um of wire.
  These equal the figures of r20's partition.
* ``signoff run signoff/upp_top.toml -D layout=eco -j 12 --record``: **SIGNOFF PASS upp_top: 29
  passed; not applicable: frozen, antenna, rebuilt, faults, record**. Its ``drc`` item took
  6,192 s.

The two items that failed before the mend, before and after (each column a sign-off run of the top,
except the first, whose figures are the ECO's slow session on r21's routed top):

=================================== =================== ======================= =======================
item                                r21 routed, no ECO  r21, 3bce59b's ECO      r22, 8aaff75's ECO
=================================== =================== ======================= =======================
``electrical``                      3 pins over 320 ps  passed, 13 of 13        passed, 13 of 13
worst input-port pin slew, SS       345.9 ps            not read                310.2 ps
                                    (``hold27390/A``)                           (``hold28705/A``,
                                                                                ``evt_data[93]``)
``slack``                           not run             failed                  passed
func setup, SS                      not run             -16.2 ps                0.0 ps (lock-up
                                                        (``evt_data[47]``)      latches); worst
                                                                                register +10.2 ps
                                                                                (``evt_data[103]``)
func setup, TT / FF                 not run             not read                0.0 / +48.0 ps
func hold, SS / TT / FF             not run             +19.3 / not read /      +19.3 / +13.8 / +8.1 ps
                                                        +8.1 ps
shift setup, SS / TT / FF           not run             not read                +271.8 / +478.0 /
                                                                                +597.1 ps
shift hold, SS / FF                 not run             not read                +19.3 / +8.1 ps
=================================== =================== ======================= =======================

The 756eea4 sign-off from a clean checkout that first showed the slew miss read the same three pins
over 320 ps (345.9 and 332.3 ps the worst), in func and shift mode at SS.

Hold on the six rerouted paths: the trial read +18.05 to +69.09 ps at FF on them (above). r22's
sign-off reads hold at +19.3 ps at SS and +8.1 ps at FF over every endpoint, so each of the six
paths holds at least that much; their own endpoint figures in r22's sign-off reports were not read
before the reports were lost.

Own checks (``make own-checks`` as part of the run): the floorplan's partition utilization (56.1%
placed, 58.5% final, against 56 +- 2%), clock skew (partition 83.2 ps at SS and 47.6 ps at FF, top
108.5 ps and 73.4 ps, against 30 ps) and flat func setup at SS (-6.9 ps, TNS -127.9 ps, on
``evt_data[103]`` and other event inputs) fail, each a row of ``signoff/pending``. The rest pass:
port budgets (lookup inputs at most 404.0 of 480 ps, ``u_shard1``; outputs 619.2 of 690 ps,
``u_shard7``), the shards' insertion window (+6.6 to +27.9 ps after the top's mean at SS, +13.4 to
+29.1 ps at FF, within 30 ps; r18's layouts had missed it), flat timing at FF (+42.2 / +5.5 ps) and
in shift mode (SS +271.8 / +19.3 ps, FF +597.1 / +5.5 ps), SLVT shares (partition 6.9%, top 11.3%),
the four-state reset check, the sensor keep-out (0 cells, 0 shapes, 39,477 nets) and the top's
floorplan checks. Scan shift simulation of the final netlists: SCAN PASS for the partition's 2
chains (5,471 flops) and the top's 17 chains (49,790 flops).

``make handoff`` on the same build folder wrote its 28 views and the flat timing summary, manifest
PASS, commit 8aaff75 (it noted a modified tree, the ``runs/signoff.csv`` that ``--record`` wrote).

Weaknesses
----------

* The build folder began as r21's, so this run re-ran only the ECOs, views, sign-off and own checks;
  the stages up to the top's final stage are r21's, made by 756eea4's flow, whose stage inputs equal
  8aaff75's. A run from an empty folder takes about 8 hours (r20: the top's route ended 5 h 17 min
  after the start), longer than a session.
* The reports and logs are lost; the figures above are those read before, and the six rerouted
  paths' own hold figures were not read.
* No input port net of the top has more than one load, so the ECO's branches for several loads ran
  on no layout.
* The flat timing reference register at SS was not read on r22's layouts, so how much of the
  17.1 ps between flat and sign-off setup on the event inputs it explains is not known.
