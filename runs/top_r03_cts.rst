top_r03_cts: the core_clk trunk and the top through global routing
====================================================================

The top of ``top_r02_place`` with the scan stitch in the flow, placed again and taken through the
clock tree and global routing. The tree stage builds the planned core_clk trunk
(``flow/upp_top/clock_trunk.tcl``) in place of the stock tree. The partition's views are those of
``top_r02_place``, written from its database after its clock tree. Four threads.

Placement
---------

Run ``t1`` places the top as committed: the event port register, the abstract fixes, the M6
blockages over the shards and the scan stitch after global placement. The stitch ran::

    [INFO FLW-0830] scan chain 0: shard chain, lockup latch and 369 top flops
    ...
    [INFO FLW-0830] scan chain 15: shard chain, lockup latch and 369 top flops
    [INFO FLW-0830] scan chain 16: 118 ref_clk flops

``flow/common/check_placed.tcl`` passes::

    [INFO FLW-0840] constraints, endpoints, 9 macros and supplies checked

From ``tools/report_stage.tcl`` on the placed database (ideal clocks, placement parasitics)::

    corner slow: setup wns -10.7 tns -10.7 hold wns 0.7 tns 0.0
    corner fast: setup wns 82.0 tns 0.0 hold wns -54.1 tns -967.5
    cells 32316 (LVT 12764, RVT 15979, SLVT 3573, 11.1% SLVT)

The one failing setup endpoint is a scan link: ``scan_lockup_12``, beside the scan pins of shard 6
at the east end of the spine, feeds ``u_merge.g_stream[1].g_entry[8].result_entry[15]/SI`` at the
west end through four wire buffers (176.6 ps on one of them), in the half cycle that the lockup
latch leaves.

Clock trunk
-----------

``clock_trunk.tcl`` runs twice in the tree stage, as ``PRE_CTS_TCL`` and ``POST_CTS_TCL``, and
sources the common hooks after itself. Before the tree it builds the trunk:

* The root buffer stands at the spine center, one row north of the sensor keep-out, and takes
  core_clk straight from its pin.
* Each half of the trunk runs through a repeater to a branch point midway between its two
  columns, and each branch feeds the taps of its two columns. Every tap is three spans of about
  103 um from the root. Trunk buffers are BUFx12f (``CLOCK_TRUNK_BUFFER``).
* Each tap stands under its column at the spine's center line and feeds a buffer beside each
  of its two shard clock pins.
* Each tap also drives two chains of BUFx4 (``CLOCK_DELAY_BUFFER``): one to the column's
  registers and lockup latches, one to its clock gates. A register or gate belongs to the
  column whose shard pins are nearest in x.
* The tree builder is given the end nets of the chains, the clock gates' outputs and ref_clk
  with its gated nets (``-clk_nets``), so it builds the column leaves and the stock ref_clk tree
  and leaves the trunk alone.

The shards' insertion delay is taken from the slow view, midway between its shortest and its
longest clock tree path for a rising edge (278.6 and 464.2 ps): 371.4 ps. After the tree the hook
sets each chain to length. It measures the mean arrival of the chain's registers at the slow
corner against the mean arrival at the eight shard pins plus 371.4 ps, and adds or removes whole
buffers at the tap end, in three rounds::

    [INFO FLW-0876] round 1, clock_delay_1: 11 buffers of 26.7 ps, registers at 829.1 ps against 751.7 ps, -3 buffers
    [INFO FLW-0877] clock_delay_1: 8 buffers, registers at 751.6 ps, shard pins plus insertion 751.7 ps

The tree builder balances no gated net against another. With the chains set, the gated registers'
means still spread from 734.8 ps (14-register gates of the merge stations) to 842.0 ps
(``u_dispatch.u_east_gate``, 142 registers over 238 um). In run ``t2`` the hook therefore puts
BUFx2 buffers (``CLOCK_BALANCE_BUFFER``, about 16 ps each) ahead of every clock gate whose
registers come earlier than the ninetieth percentile of the gated registers, and sets the chains
again::

    [INFO FLW-0878] 159 clock gates, 798.0 ps at the ninetieth percentile of their registers; 402 buffers ahead of 150 gates

The lockup latches of the sixteen core chains hang on the leaf trees of their columns, not on
the shard pins. ref_clk has the stock tree.

Clock figures after the tree, from a session of one corner with ``flow/upp_top/upp_top.sdc``,
propagated clocks and placement parasitics with the clock wires on M5 (rising edge, ps):

========================================== ============ ============ ============ ============
figure                                     t1 slow      t1 fast      t2 slow      t2 fast
========================================== ============ ============ ============ ============
shard pins, all eight                      378.9-381.4  252.9-255.0  378.9-381.4  252.9-255.0
top registers, mean                        764.9        473.4        749.9        463.9
top registers, 1st to 99th percentile      733.8-838.5  456.3-522.5  725.3-780.9  450.3-494.9
top registers, skew (all 5,920)            140.1        95.6         107.3        78.2
mean less shard pins                       384.6        219.4        369.6        209.8
shard view's insertion                     371.4        240.7        371.4        240.7
ref_clk skew (118 registers)               20.4         11.9         20.4         11.9
========================================== ============ ============ ============ ============

The project's clock check (``tools/check_clocks.tcl``, which estimates clock wires at the
platform's average and drives the clock pin through the constraints' driving cell) reads the same
tree as longer and wider, and passes the shards against the view's insertion delay::

    FAIL skew_core_clk: 5920 sinks, insertion 846.3 to 989.6 ps (mean 880.3), skew 143.3 ps ... at most 30 ps
    PASS insertion_u_shard0: clock pin at 511.9 ps, shard insertion 371.4 ps, its registers +3.0 ps from the top's mean of 880.3 ps
    PASS insertion_u_shard0: clock pin at 392.7 ps, shard insertion 240.7 ps, its registers +24.2 ps from the top's mean of 609.2 ps

(slow, then fast; run ``t2``). Against the insertion delay that the check takes from the
partition's own session (430.9 ps slow, 264.5 ps fast), the shards would stand 46 to 59 ps late.
That figure includes the partition's driving cell on its clock port, about 57 ps at the slow
corner, which the top counts again in its own feed buffer.

At the fast corner the top's chains shrink less than the partition's tree: the shard registers
stand 10 to 14 ps after the top's mean in ``t1`` and 20 to 24 ps after it in ``t2``, against
-13 to -17 and -1 to +3 ps at the slow corner.

Cells of the clock network in ``t2``: 1 root, 2 repeaters, 2 branches, 4 taps, 8 shard feeds,
54 chain buffers, 402 gate balance buffers, 1,046 tree buffers and 499 dummy loads from the tree
builder (``CTS-0207``).

Repair after the tree
---------------------

``flow/common/post_cts.tcl`` as the flow runs it::

                       t1                      t2
    RSZ-0094           177 setup endpoints     70 setup endpoints
    RSZ-0032           1251 hold buffers       1026 hold buffers
    worst slack max    -134.98                 -152.27
    worst slack min    5.90                    5.98
    tns max            -791.97                 -771.20

From the session above, after repair:

===== ============================ ============================ ===================
run   slow setup wns / tns         fast setup wns / tns         hold, both corners
===== ============================ ============================ ===================
t1    -135.0 / (15 endpoints)      met                          met
t2    -154.7 / -802.7 (18)         -3.2 / -3.2 (1)              +5.9 slow, +6.0 fast
===== ============================ ============================ ===================

The failing endpoints are of three kinds:

* Scan links that the stitch leaves long: the lockup latch of chain 12 to a merge register at the
  other end of the spine (-152.3 ps in ``t2``), and four more merge registers' SI (-116 to
  -18 ps). A lockup latch launches on the falling edge and has half a cycle.
* Clock gate enables from input ports: ``res1_ready`` to ``clone_1_u_merge.g_stream[1].u_out_gate``
  (-154.7 ps) and ``evt_valid`` to ``u_event.u_arrival_gate`` (-122.1 ps). The input delay counts
  from the registers' mean arrival (755.8 ps), while the gate is clocked 500.4 ps after the edge
  (early, derated), ahead of its own gated tree, and its setup is 94.8 ps at an enable slew of
  280 ps.
* Paths between columns: ``u_shard6/lkp_data[102]`` (-7.6 ps) from the dispatch at the west end.
  Such paths share only the root and the port wire, about 155 ps, so the 5% derates act on about
  600 ps of each clock path.

Global routing
--------------

Run ``t1`` routed ``4_cts.odb`` with the flow's 30 extra iterations and stopped with overflow
above the north row, at the event link's pins (``evt_data`` 29, ``evt_credit`` 3), where the
pins stand over shard 2 and M6 is blocked::

    M6             1753626         60673            3.46%             1 /  0 / 32
    Total         19320823       1531879            7.93%             1 /  0 / 32
    [ERROR GRT-0116] Global routing finished with congestion.

Run ``t2`` routed its ``4_cts.odb`` with 50 extra iterations (``GLOBAL_ROUTE_ARGS`` on the
command line, not committed). All 50 were used, and the route ended without overflow::

    M6             1753626         59343            3.38%             0 /  0 /  0
    Total         19320824       1522632            7.88%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 956607 um

The flow's repair then buffered 22 nets for slew (``RSZ-0038 Inserted 28 buffers in 22 nets``),
and the incremental route after its detailed placement stopped::

    [ERROR GRT-0116] ... (t1)
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI. (t2)

The stage wrote no database and no congestion report, so timing after global routing and its
setup and hold repair was not reached. The congestion before repair lay wholly at the event
link's pins: the group of 132 pins at a pitch of 0.256 um spans about 34 um above a channel
9.72 um wide, so most of them stand over shard 2, where the router has no horizontal capacity
below M7. The incremental route has no extra iterations to clear it.

Runs
----

===== ================================================================= ==============================
run   change                                                            result
===== ================================================================= ==============================
t0    trunk on the placement of ``top_r02_place`` (no stitch), trial    scripts debugged, stopped
t1    committed top placed, trunk, chains set to length                 -135.0 ps slow after repair
t2    t1's placement, gate balance buffers                              -154.7 ps slow, skew 107.3;
                                                                        overflow 0, then GRT-0232
===== ================================================================= ==============================

Runs are in ``build/top_flow/t0``, ``t1`` and ``t2``. ``t2`` took the placement of ``t1``
(``3_place.odb``) unchanged. Its repair after the tree read ``upp_top.sdc`` with 200 ps of
outside budget on the core scan ports, which ``t1``'s placement had at 0 ps.

Not reached: timing after global routing and its repair. Not run: detailed routing, extraction, sign-off, flat timing. The figures rest on the
partition's views after its clock tree with placement parasitics.
