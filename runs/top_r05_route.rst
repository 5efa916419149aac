top_r05_route: the top on the frozen RTL, to detailed routing
=============================================================

The top on the frozen RTL (commit 709fecc: the event port's data register loads in every cycle)
and the flow of commit f7dfb8a, run ``t4`` in ``build/top_flow``: ORFS directly with the
partition's views of shard_r08 (``build/abstract_r08``, whose LEF is identical to shard_r10's),
four threads on cores 0 to 3 up to global routing, then detailed routing on 12 threads.

Placement and clock tree
------------------------

Placement met setup after its repair bar one path (``worst slack max -2.09``). The scan stitch
gave each core chain its shard chain, a lockup latch and 369 top flops, and the ref_clk chain 118.

The trunk's chains were set to length against the shard pins plus the view's insertion::

    [INFO FLW-0878] 150 clock gates, 778.3 ps at the ninetieth percentile of their registers; 523 buffers ahead of 144 gates
    [INFO FLW-0877] clock_delay_0: 7 buffers, registers at 714.7 ps, shard pins plus insertion 719.4 ps
    [INFO FLW-0877] clock_delay_1: 6 buffers, registers at 708.9 ps, shard pins plus insertion 719.4 ps
    [INFO FLW-0877] clock_delay_2: 8 buffers, registers at 720.1 ps, shard pins plus insertion 719.4 ps

The repair after the tree started from -103.2 ps (469 endpoints; the worst a merge output
register, whose enable is ``res1_ready``) and ended met at both corners::

    [INFO RSZ-0032] Inserted 866 hold buffers.
    worst slack max 0.00
    worst slack min 12.01

Global routing
--------------

No overflow, in the flow's own run (26 min)::

    M6             1753626         51537            2.94%             0 /  0 /  0
    M7             5357587         20340            0.38%             0 /  0 /  0
    Total         19320909       1535168            7.95%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 965845 um

Its repair inserted 739 hold buffers and left setup short on global-route parasitics, the worst
a scan output port (the tail of chain 14, whose share lies at the west end of the spine and whose
port stands at the north edge above its column)::

       81* |       9 |      39 |        3 |      0 |     0 |    -0.0% |  -37.306 |    -4640.5 |     -171.8 |    118 | scan_out[14]

That is -27.3 ps without the 10 ps margin, against the 200 ps outside budget that the project gives
scan ports in functional mode.

Detailed routing
----------------

Detailed routing started on four threads beside the partition's ECO and was restarted on 12
threads from the same global route. Its first pass took about 75 minutes, with the machine shared
with the ECO and sign-off runs, and left::

    [INFO DRT-0199]   Number of violations = 21271.

against 13,567 after the partition's first pass. The second pass had reached 10% of its tiles
(19,005 violations) when the run was stopped, so that the partition's ECO and its sign-off
could finish within the session. Not diagnosed: where the violations lie (the router writes its
report only at the end of a pass in which it is asked to). Not run: detailed routing to the end,
the top's GDS, its sign-off run beyond the early checks, flat timing.

Early sign-off and own checks
-----------------------------

``signoff run signoff/upp_top.toml --early 5_1_grt.odb`` (``build/so_top_r05_early``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 28 s
    PASS  exceptions   3 of 3 items passed, 79 s
    PASS  constrained  19 of 19 items passed, 80 s
    PASS  sdc          21 of 21 items passed, 80 s
    SIGNOFF PARTIAL upp_top (not signed off): 5 passed

The project's own checks on ``4_cts.odb`` (placement parasitics, the partition's views of
shard_r10; ``build/checks_r10``)::

    PASS slvt_share: upp_top: 4076 SLVT of 36203 cells (11.3%), 17413 RVT, 14714 LVT, 0 of no threshold class; at most 35%
    PASS channel_width: channels 9.70, 9.74, 9.70, 9.70, 9.74, 9.70 um, 0 to 10 um allowed
    PASS keepout_cells: 0 cells in the keep-out from (388.79, 181.69) to (428.79, 221.69) um
    PASS sensor_pins: 0 sensor signal pin shapes below M7
    FAIL skew_core_clk: 5920 sinks, insertion 809.9 to 930.6 ps (mean 852.3), skew 120.6 ps ... at most 30 ps
    PASS skew_ref_clk: 119 sinks, insertion 207.3 to 308.4 ps (mean 293.2), skew 101.2 ps ... at most 300 ps
    FAIL insertion_u_shard0: clock pin at 510.7 ps, shard insertion 396.4 ps, its registers +54.9 ps from the top's mean of 852.3 ps, within 30 ps allowed

(slow corner; all eight shards +50.4 to +55.1 ps, and +27.5 to +31.4 ps at the fast corner). The
trunk was balanced to shard_r08's view, whose insertion the flow takes as 371.4 ps; the check
measures shard_r10's own tree at 396.4 ps. The budget check at the slow corner fails at 11 of 16
port groups on this database (worst 690.4 ps out of shard 6 against 350), on placement parasitics
before the global route's repair.

The scan shift simulation of this run's chains (``make scan-sim-top`` with ``SCAN_TOP_DB`` set to
its ``3_place.odb``) compiled, but had printed nothing after 45 minutes of Icarus when the session
ended, and has no verdict. The last verdict is on top_r03_cts's chains, whose order was the same
and whose lockup latches stood beside the shards.
