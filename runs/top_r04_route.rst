top_r04_route: the top after the stitch and pin fixes, through global routing
============================================================================

The top on commit f7dfb8a's flow and commit 9d00383's RTL (before the event port change), run
``t3`` in ``build/top_flow``: ORFS directly, four threads on cores 11 to 14, the partition's views
of shard_r08 (``build/abstract_r08``; its LEF is identical to shard_r10's). Changes against
top_r03_cts:

* Lockup latches stand beside the first top flop of their chain's share, so that the long wire
  from a shard's scan pin lies ahead of the latch, which closes almost a cycle after the shard
  launches, and the link out of the latch stays short.
* The event link's 132 pins stand 0.15 um apart (0.256 before). At 0.128 um the pin placer
  found 131 slots for 132 pins and stopped the first attempt::

      [ERROR PPL-0090] Group of size 132 with pin evt_valid does not fit in constrained region. (131 available slots)

* Global routing may take 100 rounds.
* Clock nets route on M4 to M7; margins as in shard_r10.

Placement met setup after its repair (``worst slack max 0.00``). Scan stitch::

    [INFO FLW-0830] scan chain 0: shard chain, lockup latch and 369 top flops
    [INFO FLW-0830] scan chain 16: 118 ref_clk flops

After the tree and its repair, from ``tools/report_stage.tcl`` on ``4_cts.odb`` (placement
parasitics, clock wires on M5)::

    corner slow: setup wns -26.4 tns -824.2 hold wns 13.2 tns 0.0
    corner fast: setup wns 13.6 tns 0.0 hold wns 11.9 tns 0.0
    cells 36372 (LVT 14872, RVT 17212, SLVT 4288, 11.8% SLVT)

The lockup links, which set top_r03_cts's worst path (-152.3 ps), are no longer among the
failing endpoints. The worst are the event port's 128 data registers, enabled by ``evt_valid``::

    Startpoint: evt_valid (input port clocked by core_clk)
    Endpoint: u_event.arrival_data[10]$_DFFE_PP_
                                 -26.4   slack (VIOLATED)

Global routing ended without overflow in the flow's own run (32 min), where top_r03_cts had
needed 50 extra rounds on the command line and then stopped in the repair's incremental route::

    Total         19320931       1542352            7.98%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 970240 um

Its setup repair left the event port's registers about 37 ps short (-46.4 ps against the 10 ps
margin)::

      346* |       3 |      21 |        2 |      0 |     4 |    +0.0% |  -46.436 |    -5051.1 |    -5799.0 |    374 | u_event.arrival_data\[10\]$_DFFE_PP_/D

Diagnosis and fix: the port register's enable is ``evt_valid`` through the accept logic, with a
fanout of 128; its budget leaves no room for that tree. Only ``arrival_valid`` says whether the
register holds an event, and the queue reads it only then, so the data register now loads in
every cycle (commit 709fecc, bench 16 of 16). That change went into top_r05_route.

Detailed routing was stopped in its first pass after 45 minutes (10,394 violations at 50% of the
tiles on four threads) to give its cores to top_r05_route. Not run: detailed routing to the end,
GDS, sign-off.
