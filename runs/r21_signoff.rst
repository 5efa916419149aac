r21: the top's slew misses at the event inputs, and the closing ECO's port-net routes
===================================================================================

One ``make signoff`` in a clean clone of 756eea4 (``/work/r21``, build folder
``/var/cache/upp_r21``), started at 11:24 UTC. The partition's detailed route was paused
(SIGSTOP) from 13:08 to 16:12 so that the top's detailed route ran alone on its 13 threads; it
ended with 0 violations. Before the top's closing ECO ran, the clone's ``flow/common/eco.tcl``,
``eco_edits.tcl`` and ``eco_route.tcl`` were replaced by this commit's, so its ECO and sign-off run
are those of this commit's flow on 756eea4's other inputs.

The misses
----------

A sign-off of 756eea4 from a clean checkout failed ``electrical`` at the top in both modes at SS:
three pins over 320 ps, worst ``hold27390/A`` 345.9 ps and ``hold27888/A`` 332.3 ps. r21 repeats
them: the ECO's slow session on r21's routed top read 345.94, 332.30 and 326.98 ps on
``hold27390/A`` (``evt_valid``), ``hold27888/A`` (``evt_data[49]``) and ``hold28664/A``
(``evt_data[80]``), and 326.23, 322.44 and 321.14 ps on the scan input buffers of ``scan_in[14]``,
``[15]`` and ``[10]``.

Each is the only load of a north input port: a pin at the die's north edge over a channel, a hold
buffer (or scan buffer) at the spine's edge 142 um below it, since the channel holds no rows, and the
constraints' BUFx4 driving the whole net. In r21's routed layout every one of these nets runs its
142 to 149 um on M5, from pins on M5 and M7 alike; the global route put the long run of 204 of the
244 north nets on M5 and 40 on M7. The ECO could not mend them: a BUFx2 has no smaller drive, and
the port's drive is the constraints'.

The fix
-------

The closing ECO routes each two-pin port net that its slow session lists near the slew limit again,
with every other net held, on guides of its own: the long run on M7, seven gcells wide, and stacks
to the pins (``port_guides``, ``flow/common/eco_route.tcl``; ``flow/common/eco_edits.tcl``).

Trial on r21's routed database (``/var/cache/diag``, scratch scripts not committed): the ECO script
with slack lists of these six slew items alone, then an extraction with the kit's rules and a timing
session at SS in func mode on the partition's early views: 6 nets routed, 39,467 held, 0 router
violations. The six pins after it:

======================= ========== =========
pin                     before, ps after, ps
======================= ========== =========
hold27390/A             345.7      94.8
hold27888/A             332.1      172.4
hold28664/A             326.7      122.6
wire11065/A             326.2      114.6
wire11063/A             322.4      121.0
wire11069/A             321.1      99.3
======================= ========== =========

Each now runs 143 to 149 um on M7. No input port net's pin read more after the trial than before
it; the worst is ``evt_data[93]`` at 310.0 ps (``hold28705/A``), as before.

r21's own ECO stage (this commit's flow) listed the same six nets and routed them again, with 3
cells resized and 4 clock buffers added (16 nets routed). Its sign-off
(``signoff run signoff/upp_top.toml -D layout=eco -j 12 --record``) was running at landing:
``electrical`` passed, 13 of 13 items. ``slack`` failed: setup in func mode at SS -16.2 ps,
``evt_data[47]`` to ``u_event.arrival_data[47]``, 1 of 14,170 endpoints. The run's verdict was not
reached before the session ended. Its partition: SIGNOFF PASS upp_shard, 28 passed.

Not done
--------

* The top's sign-off of r21 did not reach its verdict, so no top SIGNOFF PASS comes from this flow.
* The setup miss on ``evt_data[47]`` (-16.2 ps at SS) was not traced. ``evt_data[47]`` is not one of
  the rerouted nets.
* Hold on the six rerouted nets' paths was not read after the trial. The new routes make the edges
  faster and the wires shorter in delay, and the ECO's hold decisions come from the layout before it.
