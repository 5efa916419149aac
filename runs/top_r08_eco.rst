top_r08_eco: the top's ECO routed again, stopped by the router
==============================================================

``make ABSTRACT_SOURCE=6_final NUM_CORES=14 upp_top-eco`` on commit dad8bba (with
``-drc_report_iter_step 1`` added to the router's call, which wrote no report), 14 threads, on
top_r06_route's routed database. The edits were those of the last rehearsal in top_r07_eco, and
the edited database was written before routing (``7_eco_edits.odb``). The router stopped twice on
a pin without an access point, and the third attempt was stopped by hand after 11 min; no layout
was written. 3 h 25 min.

The edits
---------

::

    [INFO FLW-0890] 1 hold buffers removed from paths short of setup
    [INFO FLW-0893] u_counters.narrow_count[184]$_SDFF_PP0_: -51.4 ps from the mean, moved to clknet_leaf_28_clock_delay_2_8_out (-38.8 ps)
    [WARNING FLW-0895] u_merge.g_station[4].result[29]$_DFF_P_: -45.3 ps from the mean, no nearby net closer
    [INFO FLW-0891] 156 hold buffers added, 0 endpoints short of room
    [INFO FLW-0897] 7 clock leaves split, 8 buffers added
    [INFO FLW-0874] 285 nets routed again

The 164 new cells were placed with every other cell held (largest move 4.3 um). A check of the
edited database found every new cell on a row, on the site grid and in the row's orientation, and
no two cells overlapping.

Routing
-------

=========== ============================= ============= ====================================
attempt     pass 0                        pass 1        stop
=========== ============================= ============= ====================================
1           1,132 violations, 42.5 min    924, 44 min   at the start of pass 2, DRT-1231 on
                                                        ``u_event.op_data_west[55]/SE``
2 (same     2,070                         1,848, 44.6   in pass 2 at 50%, DRT-1231 on
session)                                  min           ``u_event.arrival_data[77]/D``
3 (same     stopped by hand after 11 min
session)
=========== ============================= ============= ====================================

The first stop is top_r07_eco's, on the same pin at the same point, so it is deterministic. The
pin belongs to a register that no edit touched and that has no new cell in its row within 12 um.
The eco script then destroyed the wires of that register's five nets and called the router again
in the same session. That second call counted every violation exactly twice (pass 1 of attempt 1
and 2, by layer)::

    attempt 1   Metal Spacing    M1 303   M2 595    total 924
    attempt 2   Metal Spacing    M1 606   M2 1190   total 1,848

with the same wire length after pass 1 (877,568 um against 877,569 um). The second call appears to
hold the first call's shapes beside its own reading of the design. A retry in the same session
cannot be trusted, so the third attempt was stopped.

Both pins that stopped the router are pins of scan flops (``SDFHx1_ASAP7_75t_L``) whose ``D``,
``SE`` and ``SI`` pins have an M2 shape besides M1. top_r06_route's wire reaches
``op_data_west[55]/SE`` along M2 at y = 214.425 um, onto the pin's own M2 shape, rather than
through a via; this is an observation and not a proven cause. The flow's own route of the same
placement, with no wires to keep, converged to 0 violations in seven passes and never stopped on
a pin.

The violations that stay
------------------------

The edited database was routed again in a fresh session for two passes, with the same router
settings, to read the markers (``detailed_route -droute_end_iter 1`` on ``7_eco_edits.odb``,
14 threads, a scratch run). It gave the same counts as the ECO's first attempt, 1,132 and 924, so
the router is deterministic here. Of the 898 metal spacing markers on M1 and M2 after the second
pass, 882 name a clock net and 741 a supply rail, and 753 lie among the merge stations' tag clock
gates (``u_merge.g_stream[*].g_entry[*].u_tag_gate``), for example::

    Metal Spacing  net:VDD net:u_merge.g_stream\[0\].g_entry\[23\].u_tag_gate.gated_clk  M1
    Metal Spacing  inst:u_merge.g_stream\[0\].g_entry\[17\].u_tag_gate.u_icg net:...gated_clk  M1

Only 21 markers name a net or cell of the ECO. The router rips up every net in its first pass, the
clock nets included, and these are the access of the clock gates' outputs next to the rails,
which the flow's own route also had to clear (15,689, 2,719, 1,970, then 28 after its fourth
pass). The ECO's routes never reached a fourth pass.

What changes for the next run
-----------------------------

``eco.tcl`` now ends with the edited database and its constraints. ``eco_route.tcl`` loads them in
a session of its own, removes every signal wire (36,975 in a trial of its load) and routes the top
from the global route's guides, as the flow's own route did. The ECO's route took as long as a
full route in any case. No retry is made in the session.

Also run
--------

``make own-checks-fails`` on the routed top_r06_route and shard_r12_eco (``build/checks_fails_r06``),
after the planted-fault generator was mended (it called ``dbWire_create`` on a routed net, which
already has a wire, and crashed): every own check refused its planted fault.

Not run
-------

A routed ECO layout, its final report and GDS, its sign-off and own checks. The new route step has
run only as far as its load and wire removal.
