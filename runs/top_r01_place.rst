top_r01_place: first floorplan, power grid and placement of the top
=====================================================================

The top's RTL of this landing, synthesized flat for the slow corner, placed with
``flow/upp_top/`` against the partition's abstract written from its placed database
(``upp_shard.lef``, 196.56 x 140.40 um, and ``upp_shard_slow.lib`` and ``_fast.lib``). The flow
stopped after detailed placement, before the clock tree. The top's scan chains are not stitched
yet, so the flops' SI pins are open. Four threads.

Floorplan
---------

The die is 817.56 x 403.38 um (2.03:1). Shard ``n`` stands in column ``n/2``: even shards in the
north row (R0), odd shards in the south row mirrored about the x axis (MX), so that every pin
edge faces the spine. As placed, the channels are 9.70, 9.74 and 9.70 um wide and the spine is
120.42 um tall (141.48 to 261.90 um). The sensor sits at the spine center (393.79, 186.69) with a
hard placement blockage 5 um wide around it, and the rows through that blockage are split at its
edges, so that no tap or end cap lands inside it. Rows exist only in the spine.

The bumps stand on a 40 um grid for each rail, VSS through the sensor center and VDD half a pitch
away in x and y, over M9 straps (4 um) and M8 straps (2 um) that follow the bump columns and rows.
M7 straps (0.544 um every 5 um for each rail) join the shards' M6 pins and the spine's M5 and M6
straps. Two VDD_SNS bumps, 10 um either side of the sensor center, take the place of the center
VSS bump. ``bumps.tcl`` makes each bump a 4 um pin on its M9 strap: 160 VDD, 157 VSS and 2 VDD_SNS.
``check_power_grid`` passes on all three nets.

Placement
---------

From an OpenSTA session on the placed database with both corners, ``flow/upp_top/upp_top.sdc`` in
the flow's mode and placement parasitics (ideal clocks)::

    corner slow: setup wns -134.0 tns -289.6 hold wns -11.4 tns -38.1
    corner fast: setup wns -82.9 tns -101.5 hold wns -59.4 tns -1066.1
    cells 31716 area 5140 taps 235 rows 93118 util 5.77%

The failing setup endpoints are the shards' ``scan_in`` pins, reached from the scan pins above the
channel between columns 2 and 3, about 600 um away (scan_in[3] to ``u_shard1/scan_in[1]``,
594 ps of wire and buffers after a 450 ps budget). Timing repair follows the clock tree and has not
run. The worst functional path starts at the event link::

    evt_valid (in)                           676.5   after 550.0 external delay
    u_event.fifo_count[1]$_SDFF_PN0_/D       947.2   slack -5.5

It crosses seven gates after the pin's buffer (271 ps), so ``evt_valid`` feeds the event FIFO's
count and tail without a port register. The next endpoints are ``u_event.fifo_tail[1]``
(+0.1 ps), ``u_event.fifo_count[2]`` (+3.8 ps) and ``u_event.g_fifo[3].u_gate`` (+5.3 ps), all from
``evt_valid``, then ``u_ingress1.head_hash[5]`` (+16.8 ps). The hold misses before repair are the
sensor's ``start`` and ``sel`` inputs at FF (-59.4 ps against its 100 ps hold) and the merge stations
behind the shards' return ports (-34 ps).

Cells in the keep-out: 0. SLVT: 3,460 of 31,716 cells (10.9%). The spine's utilization is cells
and taps over the rows in the spine.

Global routing
--------------

Routed on the same floorplan without the bump pins (run 3 below), M2 to M7, 30 extra iterations::

    Total         15695076       1397353            8.90%             6 /  8 / 1577

The overflow lies above the north row, around the event link's pins (x 200 to 240 um). The router
gives M5, M6 and M7 over the shards about a third of their capacity with this abstract (M7
2,572,676 against 7,645,425 with the earlier stand-in), and does so with all the abstract's
obstructions and the power grid taken out; it frees them only when the shards are removed. So the
north edge's wires cannot come down over the shards on M7 as planned. With the stand-in abstract
the same design routed globally with no overflow. The cause is not found.

Static drop
-----------

An estimate with OpenROAD's analyzer at the slow corner, the bump pins as sources, M8 and M9 at
0.01 ohm (``set_layer_rc``) and each shard taken as 70 mW (eight SRAMs at 5 mW and 30 mW of logic,
an assumption until the partition's own power is known). The analyzer feeds each shard at one point,
which reads 24 mV (VDD) and 33 mV (VSS) there and says nothing about the grid, so only the spine's
cells are read: VDD 8.5 mV (1.35%) and VSS 12.2 mV (1.94%) of 0.63 V, and VDD_SNS 5.9 mV (0.93%).
VSS misses the top's 1.5% share near the west edge.

Runs
----

===== =============================== ============ ============ ============ =====================
run   change                          setup WNS    hold (FF)    overflow     result
===== =============================== ============ ============ ============ =====================
1     first scripts, stand-in shard   -3,654 (gp)                            DPL-0033, 278 taps in
                                                                             the keep-out
2     SDC and keep-out rows fixed     +31.6        -62.1        0            placed
3     partition's abstract            -17.1        -58.5        1,577        placed
4     bump pins                       -134.0       -59.4                     placed, this record
===== =============================== ============ ============ ============ =====================

Run 1 failed detailed placement (``DPL-0004 Placed in rows check failed (278)``): the taps and end
caps that the row cut left between 2 and 5 um from the sensor lay under the keep-out's blockage.
Splitting the rows at the keep-out cured it. Its -3.65 ns came from ``scan_en``, which had an input
delay on ref_clk as well and so fell under the one-period bound of the ref_clk to core_clk crossing.
Run 4 differs from run 3 in the bump pins and in the scan budget of 450 ps (0 ps in run 3), which
brought the scan paths to the top of the list.

Not run: clock tree, timing repair, detailed routing, sign-off. The scan chains are open (5,893
unconstrained SI pins in ``check_setup``). Figures rest on a placed (not routed) partition abstract
and on ideal clocks.
