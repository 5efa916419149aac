top_r15_pins: the north pins, and the top's global route converged
====================================================================

The rebuilt top flow's global route had not converged (runs/top_r14_flow.rst): 38 to 41 gcells
overflowed in every round, all within 3 um of the north edge at the east edges of channels 0 and 1,
on event-link and register-port nets. These runs found the cause in the pin plan and judged the fix
up to global route. They ran the top's flow on six threads from the synthesized netlist of
``build/exp_int``, on the partition's release views, from a worktree of main with each change
(``build/exp_pins``, ``build/exp_pins2``, ``build/exp_pins3``; ``build/exp_fp`` for the floorplan
alone).

Diagnosis
---------

The probe read the pins, supply wires and obstructions of ``build/exp_int``'s tree database in one
OpenROAD session. Every overflow was a horizontal one with a capacity of 0::

    violation type: Horizontal congestion
        srcs: net:evt_data[104]
        comment: capacity:0 usage:1 overflow:1
        bbox = (208.0500, 399.0000) - (208.6200, 399.5700) on Layer -

Over a shard only M7 is open to the top: the shard's abstract closes M1 to M5 and the top closes M6
between the shard's straps. A north pin's wire must therefore run straight down on M7 for 140 um to
the spine, or reach a channel. The pin placer had put the groups at 0.128 um around the channel
centres, reaching about 5 um over each neighbouring shard, and had put pins above the M7 supply
straps, which end 0.69 um below the die's edge (strap 207.808 to 208.352 um, up to y 402.690; pins
``evt_data[95]`` to ``evt_data[99]`` at x 207.824 to 208.336 um, y 403.311). Those wires had to
jog sideways over the shard, where nothing horizontal is open, and the jogs pushed their
neighbours' wires aside in turn.

Runs
----

1. ``build/exp_pins``: the pin placer's north edge excluded above every M7 strap that reaches the
   north row. The placer then refused the groups (``PPL-0093 Pin group of size 132 does not fit in
   the constrained region 191.28-213.72 at TOP edge on a single metal layer``): an ordered group
   needs one run of slots, which the exclusions break.
2. ``build/exp_pins`` again: the north pins placed by ``flow/upp_top/north_pins.tcl`` before the pin
   placer, fixed, in order, on every second free M7 track (247 pins, 5,475 free slots). No register
   net overflowed, but 28 gcells did after 10 rounds, all on the event link (39 ``evt_data``, 4
   ``evt_credit``, 2 ``evt_link_up`` entries) over shard 2 at x 206.9 to 210.9 um: 52 of its pins
   still stood over that shard, with their input buffers directly below them in the spine. The run
   was stopped at round 15.
3. ``build/exp_pins2``: free M5 tracks above the channels join the slots (269 more), so that the
   event link takes x 198.492 to 206.544 um and the register port 406.236 to 411.280 um, inside
   channels 0 and 1 (197.664 to 207.360 and 403.920 to 413.664 um); the scan groups stay on M7 above
   the shards' scan pins. After 10 rounds one gcell overflowed, on the feed of shard 7's clock pin::

       violation type: Vertical congestion
           srcs: net:clock_shard_u_shard7_out
           comment: capacity:1 usage:200 overflow:199

   The usage of 200 is the router's penalty for a blocked way: it found no access to the pin. The
   feed is a 2 um stub from its buffer at (717.498, 143.640) to the pin at x 718.176 um, under the
   M7 strap at 717.808 to 718.352 um, and it carried the trunk's double-spacing rule; the
   partition's pin cut-out is open by the layer's plain spacing. In ``build/exp_int`` the router had
   also taken the rule off this net by itself (``GRT-0273 Disabled NDR (to reduce congestion) for
   net: clock_shard_u_shard7_out``), late in the run. The run was stopped at round 33.
4. ``build/exp_pins3``: the shard feeds take no rule (``flow/upp_top/clock_trunk.tcl``). The global
   route converged after two extra rounds::

       M7             5346494          7482            0.14%             0 /  0 /  0
       Total         19309972       1675877            8.68%             0 /  0 /  0
       [INFO GRT-0018] Total wirelength: 1044892 um

   The stage took 1,124 s with its repair (368 hold buffers). ``tools/report_stage.tcl`` on its
   database: setup 0.0 ps at SS (a scan lock-up latch; the worst register path +314.2 ps), hold
   -13.0 ps (TNS -35.2 ps) at FF on event inputs; 37,153 cells, 11.1% SLVT, 69.7% utilization of
   327,155 um2. The worst hold path, ``evt_data[61]`` to ``u_event.arrival_data[61]``, has +160.9 ps
   of setup at SS; its capture clock is 71.6 ps after the mean arrival that the input budget counts
   from at FF and 82.1 ps before it at SS. The stage's own repair had stopped at -1.4 ps on
   ``u_event.arrival_data[119]``.

The floorplan's refactoring (the geometry in ``flow/upp_top/geometry.tcl``, read by the floorplan
and the pin plan) was run alone (``build/exp_fp``): its macro placement file is identical to that of
``build/exp_pins`` and its log differs only in the folder and the thread count.

Not done
--------

These runs read the partition's release views. The flow now reads the early views of its own
partition; its run is in ``runs/r15_signoff.rst``. No run here was routed in detail, and the hold
misses on the event inputs were not taken further here.
