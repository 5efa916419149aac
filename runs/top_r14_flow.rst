top_r14_flow: the top's flow with the ECOs' fixes at their causes, judged at global route
=========================================================================================

The top was signed off only after six ECO stages on top_r06_route's routed database. The flow's own
layout missed the IR limit (VDD 5.98%, VSS 7.04% against 1.5%), put 19 port-net pins over the 320
ps slew limit at global route and missed setup. These runs put the fixes into the flow and judge
them up to global route, from the synthesized netlist of top_r06 with the new constraints, on the
partition's routed views. Runs 1 to 4 (``build/exp_top``, four threads) tried each change; the
integration run (``build/exp_int``, six threads) ran the set that the flow now holds. No detailed
route was started.

Power grid
----------

The power-grid stage now runs ``flow/upp_top/power_grid.tcl`` after pdngen: the bump pins
(``bumps.tcl``) and then the grid above M7 that the first ECO built (``bump_grid.tcl``, formerly
``eco_grid.tcl``, unchanged). The floorplan's supply wiring was compared with the signed-off
layout's, shape by shape::

    M7 to M9, V6 to V8 and bump pins    38,788 identical, 0 differ
    M1 to M9, V1 to V8 and bump pins   371,056 identical, 0 differ

The script's messages match the ECO's log (170 M9 straps, 161 M8 rows, 415 pads, 12,020 V6, 11,852
V7 and 12,017 V8 arrays, 317 bumps and 61 added). The grid that gave 0.74%, 1.23% and 0.76% at
sign-off is therefore the flow's own. The stage still builds the stock M8 and M9 straps first,
since ``bumps.tcl`` places the bumps on them, and the bump grid removes them.

Port nets
---------

Every slow port net was a wire of about 145 um from a north pin to its first cell in the spine. The
flow now moves each port buffer to the row nearest its pin after global placement
(``flow/upp_top/global_place.tcl``), so that the long wire lies behind a cell that repair can
buffer; it gives the scan outputs, which the stitch drives from a chain's last flop, port buffers of
their own; and ``place_repair.tcl`` steps each output buffer up through BUFx4 to BUFx16f until its
port's edge is under 256 ps, since repair_design does not repair an edge at a port. The constraints
give the output ports the library's 320 ps in flow mode. Run 4, which also closed the channels on
M3 and M5 so that the port wires ran down on M7, gave::

    slowest pin of each of the 509 port nets, SS      over 280 ps   over 320 ps   worst
    top_r06_route, global route                        30            19            840.7 ps
    run 4, placement                                    0             0            258.1 ps
    run 4, global route (without the stage's repair)    0             0            225.1 ps

But with the channels closed the global route did not converge: the event link's wires overflowed
next to their pins over the shards, where no horizontal layer is free (31 to 41 gcells in the
congestion reports of rounds 10 to 40 of 100). The flow keeps the channels open and the event pins
at 0.15 um; the integration run shows what the port buffers alone give.

Stations and budgets
--------------------

A register whose output reaches only shard pins (the dispatch's lane registers, 404 of them) moves
with its inverters to the centre of the pins it feeds, and a clock gate that clocks only such
registers to their centre. The lookup inputs of shards 6 and 7 then used 437.2 and 436.4 ps of 480
at global route in run 4 (579.8 and 567.5 ps on top_r06_route's global route), and every input
budget passed. Their outputs used 709.6 and 741.9 ps of 690 (720.5 and 668.0 before): the return
paths to the merge are about 400 um long and the flow does not time the budget. Moving the return
stations as well made the paths from the stations to the reorder buffers' clock-gate enables miss
by up to 297 ps after the tree, and was dropped.

Clock trunk
-----------

The trunk is symmetric, but in top_r06_route's routed SPEF its west nets carried about twice the
capacitance of their east twins at the same resistance (16.6 against 8.6 fF after the repeater,
30.9 against 18.5 fF after the branch), and the west shard pins were 40 ps later. The trunk nets now
take a double-spacing rule, as the tree builder's own upper nets do. Global routing has no coupling,
so the fix is unproven until a detailed route: on top_r06_route's global route the east pins had
read later, the opposite of the routed result. The tree kept its non-default rules in every flow
database (383 nets at the tree in run 4, 329 in top_r06_route); only the old eco_port stage had
removed them. The hold repair after the tree inserted 701 buffers in run 4 (875 in top_r06_route).

Integration run
---------------

The first integration run (``build/exp_int``, six threads, channels open, event pins at 0.15 um)
placed 404 stations, 3 gates and 497 port buffers; 208 output-buffer steps brought every port's
edge under 256 ps. At placement no port net was over 280 ps (worst 258.2 ps, ``scan_out[1]``).
After the tree, setup was 0.0 ps and hold +12.0 ps with 857 hold buffers. Its global route did not
converge either::

    congestion report   round 10   round 20   round 30
    overflowed gcells   38         41         41       (12 evt_data, 25 reg_rdata, 3 evt_credit)

Every one lies within 3 um of the north edge, at x 206.9 to 209.2 um and 413.3 to 415.5 um: the
east edges of channels 0 and 1, where pins stand above the shards beside them. Legalised into the
channel, the buffers of those pins needed horizontal jogs over the shards, where no layer is free.
The run was stopped at round 34. The flow now puts the buffer of a pin above a shard at the spine's
edge below it, so that its wire runs straight down on M7, and keeps the buffers of pins above a
channel at the channel's top. The second integration run ran from placement with that change:

The buffers of pins above the shards then stood in the spine below their pins (``input32`` of
``evt_data[104]`` at y 258.7 um, its pin at x 209.0 um), 208 output-buffer steps were taken again,
and the tree again ended at setup 0.0 ps and hold +12.0 ps with 857 hold buffers. The global route
reported 38 overflowed gcells after round 10, at the same places and on the same nets as the first
run (11 evt_data, 22 reg_rdata, 4 evt_credit), so the channel placement of the buffers was not the
cause. The same corner of the die held the overflow that top_r03_cts cleared only after about 50
rounds beyond the flow's 30, which is why the flow allows 100; whether this route clears it, and
the stage's repair after it, had not finished when this record was written (round 18 at 09:32).

Time of make signoff
--------------------

``make signoff`` now builds both levels with no ECO stage, the partition's stages on six threads and
the top's on ten, with the partition's sign-off beside the top's stages and the own checks beside
the top's sign-off. From the stage logs of shard_r10, shard_r14_flow, top_r06_route and these runs,
its parts take about 2 h 15 min for the partition to GDS (1 h 30 min of it in detailed routing),
10 min for its views, 3 h 50 min for the top to GDS (2 h 48 min of detailed routing on top_r06) and
1 h 41 min for the top's sign-off: about 8 h in a row, because the top waits for the routed
partition. It fits one session only if the top starts from the partition's placed or tree views
with a latency budget, or if the detailed routes get faster.

Not done
--------

No detailed route, extraction or sign-off of this flow has been run, and no global route of the
top's flow has converged yet. The out-of-shard budgets of shards 6 and 7 failed at global route in
run 4, and the trunk balance rests on a rule whose effect only a detailed route shows.
