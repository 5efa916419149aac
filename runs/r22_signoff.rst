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

The run had not ended when this record was first committed; its results follow in a later commit.
