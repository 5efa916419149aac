top_r02_place: partition abstract, M7 over the shards, event port register and scan pins
=========================================================================================

The second placement of the top. It follows ``top_r01_place`` with four changes: the partition's
abstract is written afresh from its database after the clock tree, the global router gets M7
back over the shards, ``upp_event`` registers the event link at its pins, and the scan chain
ports stand above their shards. The flow stopped after detailed placement, and global routing was
run on the placed database in a session of its own. Four threads.

Partition abstract
------------------

The abstract of ``top_r01_place`` was written from the partition's placed database. There the
clock is one unbuffered net from the pin to every register, which ``write_timing_model`` reads as
a tree of 287 to 465 ps, and which gave the odd hold (about 300 ps) and clock-to-output (about
500 to 700 ps) figures. Its LEF had no symmetry, obstructions 140.423 um tall in a 140.40 um
block, obstructions on the six implant layers, and the supply pins only as 24 nm stubs on M5 at the
north edge, since ``write_abstract_lef`` writes the edge pieces of the block pins and not the M6
straps that the partition's grid makes its pins.

``flow/common/abstract.tcl`` now keeps the pins that ``write_abstract_lef`` writes and replaces the
rest from the database: ``SYMMETRY X Y`` for the mirrored south row, the supply pins as the 26 M6
straps of each net, and obstructions on M1 to M5 only, clipped to the block. On M5, which carries
the signal pins, the band of the pin edge is left open at each pin by the layer's spacing, so that
the top reaches the pins from outside::

    [INFO FLW-0860] build/top_helper/abs_cts/upp_shard.lef: 2 supply pins on M6, signal pins on M5,
      obstructions on M1 M2 M3 M4 M5

The views were written from the partition's database after the clock tree (``4_cts``). Its clock
tree is 265 to 487 ps long at the slow corner (223 ps of skew across the partition's registers,
from ``report_clock_latency``), and the views carry it as the clock tree path:

====================== ============ ============ ========================================
slow view              r01 (placed) 4_cts        note
====================== ============ ============ ========================================
min clock tree path    287.4        278.6        ps at ``core_clk``
max clock tree path    465.7        496.2
largest hold           347.5        349.9        ``op_data``, includes the tree
largest setup          496.8        542.3        ``scan_en``, multicycle inside
clock to output        707 to 946   708 to 922   includes the tree
====================== ============ ============ ========================================

The figures are close because the tree is as long as the unbuffered net was. They are plausible
for a partition whose registers sit 265 to 487 ps behind its clock pin, and the top's timer removes
the tree again as ``macro clock tree delay`` with ideal clocks.

M7 over the shards
------------------

In ``top_r01_place`` the global router gave M5, M6 and M7 over the shards about a third of their
capacity. The earlier trials that took the abstract's obstructions out left them in place
(``odb::dbBox_destroy`` does not remove a master's obstruction, and the blockage count stayed at
23,778), so the cause was not seen. Each variant below is the placed top of that record read from
DEF with an edited shard LEF; the figures are the router's original resources::

    M7         Vertical      2572676       1741002          32.33%     (abstract as written)
    M7         Vertical      7920809       5357587          32.36%     (no obstruction on M6)

===================================================== ========= =========
shard LEF obstructions                                M6        M7
===================================================== ========= =========
none                                                  7,903,800 7,920,809
M1 to M6 and implants (as written), or fixed height   2,583,900 2,572,676
M1 to M5                                              4,791,900 7,920,809
M6 only                                               2,594,940 2,572,676
M6 only, over the west half of the shard              5,241,676 5,242,275
M6 only, with EXCEPTPGNET, SPACING or DESIGNRULEWIDTH 2,594,940 2,572,676
M6 only, as CLASS BLOCK BLACKBOX                      2,594,940 2,572,676
M6 only, top routing layer M8                         2,594,940 4,819,258
none, and a routing blockage on M6 over each shard    2,601,840 7,920,809
===================================================== ========= =========

With M4 only, M5 lost half of its capacity over the shards, and with M3 only, M2 lost all of it and
M4 half. So the global router takes an obstruction of a macro as also blocking the layer above it
over the same area, partly, and wholly when that layer is the top routing layer, which M7 is here.
A routing blockage of the top on the same layer does not do that.

The partition's LEF therefore leaves M6 to its supply pins, and ``flow/upp_top/floorplan.tcl``
blocks M6 over each shard between the straps (424 blockages), so that the shard's M6 wiring stays
protected from the top's own routing and the top's M7 straps still land on the strap pins::

    [INFO FLW-0852] 424 M6 blockages over 8 shards

The top's grid puts no M5 or M6 shape inside a shard, ``check_power_grid`` passes on VDD and VSS,
and M7 keeps its capacity over the shards. With the scan pins of the next section, global routing
ends without overflow (30 extra iterations allowed, 20 used)::

    M7             5357587         28323            0.53%             0 /  0 /  0
    Total         19320751       1396194            7.23%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 879594 um

Event link port register
------------------------

``evt_valid`` fed the event FIFO's count and tail through seven gates. ``upp_event`` now takes each
event into a port register at the edge that samples it, and the event enters the FIFO at the next
edge. The event is still accepted or dropped in the cycle it arrives: against ``evt_link_up`` as the
sender saw it, and against four events held, now counting the one in the port register. The credit
and resync rules of the chapter Interface are unchanged, and the event path is one cycle longer
(the specification's paragraph on the event FIFO says so). The register costs 128 data flops behind
a clock gate and one valid flop. ``evt_valid`` now reaches only the gate's enable::

    550.0  550.0 ^ input external delay
    129.6  679.6 ^ evt_valid (in)
    ...
      0.1  837.5 ^ u_event.u_arrival_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
             70.9   slack (MET)

``signoff run signoff/upp_top.toml -j 4 --only design,bench,mutants`` passed: design 14 of 14,
bench 16 of 16, mutants 29 of 30 (96.7%) and control 16 of 20 (80%)::

    figures: bench_lookups_per_cycle=2 bench_event_interval_cycles=16 bench_dispatch_stall_cycles=0
      bench_latency_cycles=10 bench_keys_at_first_reject=15682

Scan chain ports
----------------

All chain ports stood above the channel between columns 2 and 3, up to 680 um from the scan pins
of the shards in column 0. A setup repair after detailed placement (``flow/upp_top/place_repair.tcl``)
only resized and unbuffered there and left -31.3 ps at the slow corner and -56.7 ps at the fast one;
``repair_design -max_wire_length 100`` in a trial reached -16.5 ps with 2,647 more buffers. The
chains of shards ``2c`` and ``2c+1`` now stand above the shards' scan pins at the east end of column
``c``, and ``scan_en`` with the ref_clk chain above the center channel. The worst scan path then has
195 ps of slack at the slow corner, and the repair finds nothing to do
(``RSZ-0098 No setup violations found``).

Placement
---------

From an OpenSTA session on the placed database with both corners, ``flow/upp_top/upp_top.sdc`` in
the flow's mode and placement parasitics (ideal clocks)::

    corner slow: setup wns 68.9 tns 0.0 hold wns -3.0 tns -3.0
    corner fast: setup wns 200.4 tns 0.0 hold wns -52.7 tns -988.0
    cells 32165 area 5203 vt L 12660 R 15943 SL 3562

The worst setup endpoints are ``res1_data`` outputs (+68.9 ps). The hold misses wait for repair
after the clock tree: the sensor's ``sel`` and ``start`` inputs at FF (-52.7 ps against its
100 ps hold) and the merge stations behind the shards' return ports (-25.0 ps). SLVT is 11.1% of
cells. The project's placement check (``check_placed.tcl``) passes on macros and supplies; its
``check_setup`` lists the 6,022 SI pins of the unstitched top chains and nothing else.

Clock tree trial
----------------

The flow's stock tree was built on this placement (``do-cts`` in ``build/top_flow/h2``, with the
project's ``CTS_ARGS`` and ``post_cts.tcl``), to see what the shards' insertion delay does to it. The
tree builder put the eight shard clock pins and the clock gates on a macro tree (168 sinks) and the
registers on another (876 sinks), and delayed the registers to the shards' insertion::

    680.09         network latency u_shard0/core_clk
           1353.37 network latency u_dispatch.credit[1][13]$_DFFE_PP_/CLK

Repair after the tree left setup at -167.6 ps (416 endpoints) and mended hold with 3,279
resized cells::

    worst slack max -167.63
    worst slack min 5.95
    tns max -18122.99

In a session with propagated clocks the worst path is ``evt_valid`` (-178.9 ps at the slow corner),
because its input delay counts from the mean register arrival (1,287 ps) and its clock gate is
clocked at 994 ps. The planned trunk from a root beside the sensor, with the shard pins fed ahead of
the registers by the shards' insertion delay, is not built yet; this trial only shows that the stock
tree does not serve.

Runs
----

===== ======================================== ========== ========== ========== ==========
run   change                                   setup SS   setup FF   hold FF    overflow
===== ======================================== ========== ========== ========== ==========
r01/4 ``top_r01_place``                        -134.0     -82.9      -59.4      1,577 (r3)
h1    abstract from 4_cts, M6 blockage, event  -31.3      -56.7      -70.5      2
      port register, placement setup repair
h2    scan chain ports above their columns     +68.9      +200.4     -52.7      0
===== ======================================== ========== ========== ========== ==========

Runs h1 and h2 are in ``build/top_flow/h1`` and ``h2``; the figures come from the session above
and from ``global_route`` with 30 extra iterations on ``3_place.odb``.

Not run: timing repair after the clock tree in this record, detailed routing, sign-off. The top's
chains are not stitched. The abstract's Liberty rests on the partition's database after its clock
tree with placement parasitics and a typical-only SRAM view, so every figure on a shard path is an
estimate.
