shard_r13_budgets: the partition's sign-off with the port budgets split again
============================================================================

``signoff run signoff/upp_shard.toml -j 3 --record`` on commit 53841c6 (the configuration of
commit f680d5c), on shard_r12_eco's layout, unchanged. 2 h 10 min, on a machine shared with the
top's router. SIGNOFF PASS, 27 checks passed.

Why
---

The first budgets gave each side of a shard pin 350 ps. On top_r06_route the own budget check
found 11 of 16 port groups over in functional mode (worst ``ret_valid[0]`` of shard 6, 659.1 ps)
and all 16 over in shift mode, where a chain leaves a shard through a lockup latch that opens half
a period later. The shard itself needs little of its inside share on most ports. Timing the routed
shard (shard_r12_eco, SS, extracted) with the old budgets, in a scratch OpenSTA session that reports
the least slack from or to each port, gave these least slacks by port group,
from which the inside time follows as 620 ps less the slack::

    lkp_data      148.4 ps   (472 ps inside, the repeat-key compare)
    op_valid      261.4 ps   (359 ps inside)
    scan_out      355.9 ps   (264 ps inside)
    ret_data      413.8 ps   (206 ps inside)

The budgets now give the top 480 ps on the lookup inputs, 590 ps on the other inputs, 690 ps on
every output and 6.0 ns in shift mode (``flow/upp_shard/upp_shard_budgets.sdc``, read by sign-off
after the flow's constraints, which keep 350 ps). The shard is held to the smaller inside shares.

Result
------

=============================== ============================ ============================
item                            shard_r12_eco (350 ps)       shard_r13_budgets
=============================== ============================ ============================
setup, func SS                  +12.7 ps (internal)          +12.7 ps (internal)
output setup, func SS           +355.9 ps (``scan_out[0]``)  +17.5 ps (``scan_out[0]``)
hold, func FF                   +9.7 ps                      +9.7 ps
setup, shift SS                 +5,498.4 ps                  +3,496.8 ps (``lkp_data[24]``)
output setup, shift SS          +5,705.9 ps                  +3,707.5 ps
=============================== ============================ ============================

Every other check gave the figures of shard_r12_eco's run: clock-pin slew 48.9 ps, port skew
41.8 ps, IR VDD 0.18% and VSS 0.22%, power 67.8 mW, DRC 0 on 60 of 300 windows, LVS, routing,
coverage 99.3% and 98.6%, mutants 30 of 30 and 19 of 20. ``runs/signoff.csv`` was written again
with the same figures.

At the top, the own budget check (``make own-check-budgets-func own-check-budgets-shift`` on
top_r06_route, ``build/budget_probe``) now fails only the lookup inputs of shards 6 and 7 (535.6
and 539.5 ps of 480), which flat timing also finds. The check reads a pin's arrival from its
worst path where the pin's own property is -INF, which had left ``u_shard0/scan_in`` untimed in
shift mode (it is fed straight from a port buffer), and on its planted faults it refuses shard
3's delayed ``lkp_valid[0]`` (874.2 ps of 480) and shard 5's ``ret_valid[0]`` (1,349.1 ps of 690).
