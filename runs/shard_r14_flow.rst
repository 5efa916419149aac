shard_r14_flow: the partition's flow with the ECO's fixes at their causes, judged at global route
===============================================================================================

The partition was signed off only after a closing ECO on its routed database (shard_r12_eco), and
the flow built it with 350 ps outside each port while sign-off applied the split budgets. This run
puts the ECO's leaf split and the budgets into the flow, builds the clock tree to meet the clock-pin
slew as built, and goes after the partition's clock skew (134.2 ps at SS on shard_r12_eco against
the own limit of 30 ps). It ran in a folder of its own (``build/exp_shard``, four threads) from the
synthesized netlist of shard_r10, through placement, the clock tree and global route. No detailed
route was started.

Changes
-------

* The flow reads ``flow/upp_shard/upp_shard_budgets.sdc`` (480, 590 and 690 ps), the file that
  sign-off reads, so there is one set of budgets.
* ``CTS_ARGS`` gives the clustering as flags: sinks in groups of 20 within 20 um, clock gates and
  SRAM buffers in groups of 4 within 40 um. The builder had gathered the gates within 168 um and ran
  up to 80 um of wire to a gate.
* The builder draws nets of fewer than about 200 sinks as a plain H-tree and ignores the cluster
  settings there. Its leaf buffers then sit up to 45 um from their sinks (edges of 125 to 282 ps on
  the global route). The ECO's split moved into ``flow/common/clock_split.tcl``, which the tree stage
  and the ECO both call.
* ``flow/common/clock_level.tcl`` levels the built tree by the timer on a global route. From the
  root down, each tree cell whose latest sink is early gets a chain of BUFx2 cells ahead of its
  input. It runs after the tree and again before global routing
  (``flow/upp_shard/pre_global_route.tcl``), since a tree levelled on placement parasitics read
  three times as skewed on the global route (exp2: 30 ps, then 94.6 ps).

Cause of the skew
-----------------

Probes of shard_r12_eco at SS, extracted, gave three causes. The SRAM clock pins arrived 50 to 75
ps before the register mean (318.6 to 349.2 ps against 395.7 ps), because the builder balanced the
SRAM pair buffers with the small trees it built below them, which ``post_cts.tcl`` removes. Each
clock gate's branch was balanced by the builder's own delay chains from its wire model: group means
ran from 359.5 ps (the write gate) to 418.4 ps (the op entry gates). And far sinks hung on the
H-tree nets described above.

Figures
-------

Setup at SS and hold at FF from ``tools/report_stage.tcl``; skew from ``tools/check_clocks.tcl`` on
a SPEF written from the global-route estimate.

============ =================== ======= ====== ====== ====== ============ =============
stage        run                 setup   hold   cells  util   hold bufs    skew SS / FF
============ =================== ======= ====== ====== ====== ============ =============
placement    shard_r10           +58.8   -11.3  24,249 56.0%
placement    shard_r14_flow      +23.1   -11.1  24,280 56.0%
clock tree   shard_r10           +12.3   +12.0  27,070 57.2%  1,634
clock tree   shard_r14_flow      +10.6   +11.4  28,628 57.5%  3,160
global route shard_r10           +10.5   -16.0  27,497        1,930        128.1 / n.a.
global route shard_r14_flow      -0.7    +12.0  29,453 57.8%  3,584        57.0 / 43.9
============ =================== ======= ====== ====== ====== ============ =============

Overflow was 0. The worst clock-pin slew at TT on the global route is 49.2 ps (207.1 ps in
shard_r10's flow before its ECO), with no pin over 60 ps. The tree has 623 buffers of the builder's,
574 levelling buffers and 10 split buffers, and the SLVT share is 7.2%. The setup miss is
``scan_out[1]`` alone, against its 690 ps output budget: chain 1 ends at the far west and its pin
is at the east. The stages took 601 s through placement, 541 s for the tree (135 s before) and
1,096 s for global route (391 s before), the extra time going into the levelling's routes and the
larger hold repair.

The hold buffers nearly doubled: 688 in front of SRAM write-data inputs (219 before), 524 on scan
inputs (352), 203 on flop data inputs (104) and 2,169 elsewhere (1,255). The SRAMs are now clocked
with the flops instead of 50 to 75 ps early, and the levelling chains lengthen the part of the clock
path that launch and capture do not share, which the 5% derates charge.

Detailed routing
----------------

shard_r10's detailed route took 1 h 30 min on eight threads (18.7 GB). Its first three passes took
20, 26 and 20 minutes with 13,567, 2,520 and 1,932 violations, about 80% of the first pass's on M2
and M3. Global routing used M2 at 28.9% and M3 at 32.9% against M5 at 12.9%. Global-route
adjustments of 0.55 on M2, 0.45 on M3 and 0.15 on M4 to M6, tried on one global route of exp2's
database, cut M2 demand by 37% and M3 by 21% with no overflow. They are not in the flow: no
detailed route was run with them.

Not done
--------

The skew misses the own limit of 30 ps by 27 ps at SS. Two global routes of one placement move
leaves by 15 to 20 ps, so a levelled tree keeps only what its own routes keep. The refactored
``flow/upp_shard/eco.tcl`` was only checked for syntax. Detailed routing, extraction and sign-off of
this flow have not been run.
