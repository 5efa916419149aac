Runs
====

Each run below decided something about the implementation. Its record, with the tools' own lines,
the diagnosis and the figures before and after, is the file of the same name. Setup figures are at
the slow corner, hold figures at the fast corner, both from ``tools/report_stage.tcl`` on the stage's
database (placement parasitics before global routing, global-route parasitics after). Slack before
the clock tree is with ideal clocks. Every figure on a path through an SRAM rests on the typical-only
SRAM view scaled by the derates of ``flow/upp_shard/upp_shard.sdc`` and is an estimate.

======================== ============== ========== ======== ========= ========= ========== ========== ======
run                      stage          WNS (ps)   TNS (ps) hold (ps) overflow  DRC        area       cells
======================== ============== ========== ======== ========= ========= ========== ========== ======
shard_r01_synth          synthesis                                                         13,783 um2 19,384
shard_r02_place          placement      +40.9      0        -5.5 (a)  1.167 (b)            56.1%      20,295
shard_r03_cts_hold       clock tree     stopped             no repair
shard_r04_cts_scan_order clock tree     +0.6       0        -0.8                           60.6%      27,365
shard_r05_outline        placement      +67.8      0        -11.4 (a)                      56.0%      24,414
shard_r05_outline        clock tree     +0.0       0        +5.8                           57.6%      28,665
shard_r06_route          clock tree     +12.3      0        +5.8                           57.6%      28,685
shard_r06_route          global route   +0.5       0        +6.0      0                    57.7%      28,894
shard_r06_route          detailed route                                         1,713 (c)
shard_r07_grid           power grid
shard_r08_route          placement      +105.2     0        -11.6 (a)                      56.0%      24,429
shard_r08_route          clock tree     +8.5       0        +5.3                           57.4%      27,820
shard_r08_route          global route   +10.9      0                  0                               28,300
shard_r08_route          sign-off       -4.8       -4.8     -3.3                0          57.5%
shard_r09_eco            sign-off       -402.9     -697.1   -43.5               0
shard_r10_route          placement      +58.8      0        -11.3 (a)                      56%        24,249
shard_r10_route          clock tree     +12.3      0        +12.0                                     27,070
shard_r10_route          global route   +10.5      0        -16.0     0                               27,497
shard_r10_route          sign-off       +16.2      0        +4.5                0          57.3%
shard_r11_eco            sign-off       +28.4      0        -7.1                0
top_r01_place            placement      -134.0     -289.6   -59.4 (a) 1,577 (d)
top_r02_place            placement      +68.9      0        -52.7 (a) 0                               32,165
top_r03_cts              placement      -10.7      -10.7    -54.1 (a)                                 32,316
top_r03_cts              clock tree     -154.7     -802.7   +6.0      0 (e)
top_r04_route            clock tree     -26.4      -824.2   +11.9
top_r04_route            global route   -36.4 (g)                     0
top_r05_route            clock tree     0.0        0        +12.0
top_r05_route            global route   -27.3 (g)                     0
top_r05_route            detailed route                                         21,271 (h) 
shard_r12_eco            sign-off       +12.7      0        +9.7                0          57.3%
shard_r13_budgets        sign-off       +12.7      0        +9.7                0          57.3%
top_r06_route            clock tree     -18.5 (i)           +12.0
top_r06_route            global route   -16.1 (g)                     0
top_r06_route            detailed route                                         0
top_r07_eco              ECO edits      -38.1 (j)           -7.7 (j)                                  36,766
top_r07_eco              detailed route                                         924 (k)
top_r08_eco              detailed route                                         924 (l)
top_r09_eco              detailed route                                         0
top_r09_eco              sign-off (m)   -1.7       -1.7     +1.3                0 (o)                 36,775
top_r10_swap             sign-off (p)   0.0        0        +1.3                0                     36,775
top_r11_rewire           detailed route -2.8 (q)   -2.8     -9.8 (q)            0                     36,775
top_r12_port             detailed route -5.3 (q)   -5.3     -5.6 (q)            0                     36,792
top_r13_close            sign-off (r)   0.0        0        +7.1                0                     36,796
top_r13_flat             flat timing    -55.8 (s)  -147.6   +7.2
shard_r14_flow           clock tree     +10.6      0        +11.4                          57.5%      28,628
shard_r14_flow           global route   -0.7 (t)   -0.7     +12.0     0                    57.8%      29,453
top_r14_flow             clock tree     0.0        0        +12.0 (u)
top_r14_flow             global route   (u)                          38 (u)
top_r15_pins             global route   0.0        0        -13.0 (v) 0                    69.7%      37,153
r15_signoff (partition)  sign-off       +1.3       0        +5.7                0          57.8%      29,504
r15_signoff (top)        global route   0.0        0        -10.8 (v) 0                    69.7%      37,154
r15_signoff (top)        detailed route                                         61 (w)    
top_r15_route            detailed route                                         0                     37,154
top_r15_route            sign-off (x)   0.0        0        -19.0               0          69.7%
r16_signoff (partition)  sign-off (y)   +1.3       0        +5.7                0          57.8%      29,504
r16_signoff (top)        global route   -19.2 (z)           +6.9 (z)  0                               38,905
r16_signoff (top)        detailed route                                         0
r17_signoff (partition)  sign-off (aa)  +1.4       0        -1.2                0
r17_signoff (top)        global route   -18.5 (z)           +8.0 (z)  0
r17_signoff (top)        detailed route                                         0
r18_signoff (partition)  sign-off (bb)  +3.9       0        +1.3                0
r18_signoff (top)        sign-off (cc)  0.0        0        -3.2                0
r18_signoff (top)        sign-off (dd)  0.0        0        +5.1                0
r18_signoff (top)        sign-off (ee)  0.0        0        +5.1                0
r20_signoff (partition)  sign-off (ff)  +12.2      0        +5.5                0          58.5%      31,774
r20_signoff (top)        global route   -18.5 (z)           +4.6 (z)  0
r20_signoff (top)        detailed route                                         0
r21_signoff (top)        sign-off (gg)  -16.2      -16.2    +8.1
r22_signoff (partition)  sign-off (hh)  +12.2      0        +5.5                0          58.5%
r22_signoff (top)        sign-off (ii)  0.0        0        +8.1                0
r23_signoff (partition)  sign-off (jj)  +12.2      0        +5.5                0          58.5%      31,774
r23_signoff (top)        sign-off (jj)  0.0        0        +8.1      0         0          69.7%      38,946
======================== ============== ========== ======== ========= ========= ========== ========== ======

(a) before hold repair, which follows the clock tree. (b) the global placer's weighted routing
congestion. (c) the detailed router's violations after its second pass, still running.
(d) global routing on the placement of run 3 of that record.
(g) the flow's repair after global
routing, less its 10 ps margin. (h) the detailed router's violations after its first pass; the run
was stopped in its second. (i) the flow's repair after the tree, with its 10 ps margin.
(j) the ECO session's own figures with the slow and fast corners loaded together and global-route
parasitics, after the edits; the edits were chosen from sign-off-style sessions of one corner each.
(k) after the router's second pass; it stopped at the start of its third (DRT-1231) and wrote no
layout. (l) after the router's second pass; it stopped in its third on the same pin as top_r07_eco,
and an in-session retry stopped again (runs/top_r08_eco.rst). (m) the sign-off run of top_r09_eco
without its DRC group, on the partition's views with the derates (build/so_top_r09v2). (o) the
DRC group alone on the ECO layout before the threshold swaps (build/so_top_drc_eco). (p) the first
complete sign-off run of the top (build/so_top_r10_swap): SIGNOFF OPEN, 28 groups pass, electrical
open on 15 pins over the slew limit at SS; func setup WNS 0.0 ps is a latch, the worst register
+0.7 ps. (q) the top alone on the partition's sign-off views with the variant's SPEF, in the
sessions of ``tools/eco_misses.tcl`` (build/rw_check, build/port_check); no sign-off run; func
mode; top_r11_rewire has 4 port nets over the slew limit at SS, top_r12_port none
(runs/top_r11_rewire.rst, runs/top_r12_port.rst). (r) the complete sign-off run of top_r13_close
(build/so_top_r13_close): SIGNOFF PASS, 29 groups pass; func setup WNS 0.0 ps is a latch, the worst
register +9.0 ps. (s) flat timing of top_r13_close with shard_r12_eco's layout in each copy, every
net annotated (``tools/flat_timing.tcl``, build/flat_shift, commit c80323b). Func setup at SS misses
on four lookup inputs of shards 6 and 7, and hold is at FF. Shift mode passes with +354.2 / +23.7 ps
at SS and +629.8 / +7.2 ps at FF (runs/top_r13_flat.rst). (t) the rebuilt partition flow, its output
budget on ``scan_out[1]`` alone; skew 57.0 ps at SS (runs/shard_r14_flow.rst). (u) the rebuilt top flow's
integration run (``build/exp_int``): overflowed gcells after 10 rounds of global routing, which had
not converged when the record was written (runs/top_r14_flow.rst). (v) ``tools/report_stage.tcl`` on
the stage's database, event inputs at FF; the stage's own repair had ended at -1.4 ps
(top_r15_pins) and +12.0 ps with its margin (r15_signoff). r15_signoff's partition row is the
complete sign-off run of the rebuilt flow's own layout, with no ECO (SIGNOFF PASS, 28 passed); its
picture is ``shard_r15_route.png`` (runs/r15_signoff.rst). (w) after the router's fourth pass; the
run was stopped in its fifth with the session. (x) the complete sign-off run of r15's top routed
from its global route on thirteen threads (runs/top_r15_route.rst): SIGNOFF FAIL, 23 groups pass, failed power, ir, parasitics, slack, clocks and electrical; func setup WNS 0.0 ps
is a lock-up latch, the next endpoint +14.9 ps; hold misses at every corner on ``evt_data[69]``
(-21.7 ps SS, -17.9 TT, -19.0 FF); ``top_r15_route.png`` (``make upp_top-picture``) shows its
layout. (y) the partition of the first single ``make signoff`` from an empty build folder
(runs/r16_signoff.rst): SIGNOFF PASS, 28 passed, with the same recorded figures as r15's layout to the
last digit. (z) the flow's own figures at the end of the stage (``FLW-0900``, the stage's routes, in
the flow's mode, which asks 30 ps more hold of the core_clk inputs than sign-off), not
``tools/report_stage.tcl``; the setup miss is on event inputs, whose channel wires the estimate
makes slow (runs/r16_signoff.rst). (aa) the partition of r17, the layout run of the repaired RTL
(runs/r17_signoff.rst): SIGNOFF FAIL, 25 passed, failed slack (hold -8.1 ps at SS on 7 ``op_data``
inputs into the operation queue) and electrical (one pin at 324 ps against 320 at SS). (bb) r17's partition after its closing ECO of six threshold-voltage swaps, signed off from a worktree beside main (``/var/cache/so_r19_shard``, runs/r18_signoff.rst): SIGNOFF PASS, 28 passed; hold at SS. (cc) r17's top after its swaps alone (``/var/cache/so_r18_top``): SIGNOFF FAIL, 25 passed, failed slack (hold -3.2 ps at FF on ``u_shard0/scan_in[1]``), clocks (90.5 ps at TT) and electrical (two pins over 320 ps at SS). (dd) r17's top after the swaps and the edits (a hold buffer, two port-net buffers sized down, two clock buffers), routed with every other net held (``/var/cache/so_r19_top``): SIGNOFF FAIL, 28 passed, failed
placement (the ECO had set the shards from LOCKED to PLACED); every timing, electrical, clock, DRC,
LVS and routing item passed. Its layout is ``top_r18_eco.png``. (ee) the same edits again with the ECO that
restores each held cell's status (7e3a5f8), signed off with ``-j 14`` in 1 h 34 min
(``/var/cache/so_r19b_top``): **SIGNOFF PASS upp_top, 29 passed**, lock compared; the same timing,
slew, clock, drop and routing figures as (dd), placement now passes. (ff) r20, one ``make signoff`` from a clean checkout (runs/r20_signoff.rst): SIGNOFF PASS upp_shard, 28 passed, its ECO one scripted swap. (gg) r21, one ``make signoff`` from a clean checkout of 756eea4, its top closed by 3bce59b's ECO, which routed two-pin port nets near the slew limit again on M7 (runs/r21_signoff.rst): the top's sign-off passed ``electrical`` and failed ``slack``, func setup -16.2 ps at SS on ``evt_data[47]``, 1 of 14,170 endpoints, from the coupling of a rerouted net on the next M7 track. (hh) r22, one ``make signoff`` in a clean checkout of 8aaff75, its build folder begun as r21's (runs/r22_signoff.rst): SIGNOFF PASS upp_shard, 28 passed, the figures of r20's partition. (ii) r22's top, closed by 8aaff75's ECO, which puts each rerouted port net's long run in an M7 column free of other wires: **SIGNOFF PASS upp_top, 29 passed**, lock compared; func setup 0.0 ps at SS on lock-up latches, worst register +10.2 ps, hold +19.3 ps at SS, worst slew 310.2 ps. (jj) r23, one ``make signoff`` of the same flow from a clean checkout into an empty build folder, 3 h 55 min (runs/r23_signoff.rst): **SIGNOFF PASS upp_shard, 28 passed** and **SIGNOFF PASS upp_top, 29 passed**, lock compared, with r22's figures; its top layout is ``top_r23_eco.png``. (e) global routing with 50 extra
iterations, after which the incremental route of the repair stopped on congestion (GRT-0232).
shard_r07_grid measured static drop rather than timing: 2.73% with M5 straps every 5.4 um, 0.55%
with straps every 1.35 um, against the shard's 0.5%, all estimates at 0.2 activity; sign-off's
figure on shard_r08's layout, with the workload's activity and M5 straps every 2.7 um, is 0.17%.
Sign-off figures are from ``signoff run`` with extracted parasitics; the top's figures are at the
top level on the shard's views, with placement parasitics.

shard_r09_eco is the first ECO on shard_r08's routed database; it made setup and hold worse, and
the sign-off configuration stays on shard_r08.

shard_r12_eco, the second ECO on shard_r10_route, is the partition's sign-off layout (SIGNOFF
PASS); shard_r11_eco, the first, met the clock-pin slew but missed hold and port skew and is not
used. shard_r13_budgets is shard_r12_eco's layout signed off again with the port budgets split from
the routed placements (SIGNOFF PASS). top_r07_eco and top_r08_eco, the ECO on top_r06_route, stopped
in their detailed routes. top_r09_eco routed every wire again in a session of its own; with its
threshold swaps and top_r10_swap's last swaps it was the top's sign-off layout (variant eco_swap)
until top_r13_close.
top_r11_rewire routed the slow port nets on M7 and M6 and every other wire again, clean, but misses
hold, setup and slew elsewhere and is not used; top_r12_port rewired the same nets with every other
wire kept and mended every slow edge, but misses hold and setup by a few ps on three event inputs
whose coupling changed; top_r13_close, the closing ECO on top_r12_port's layout, mends those three
with one SLVT twin and four delay buffers, and is the top's sign-off layout (variant eco_close);
``top_r13_close_plan.png`` (``make upp_top-picture``) shows its eight shards by outline and name,
the spine and channels with their wiring, and the sensor with its keep-out, and
``top_r09_eco.png`` the ECO layout's spine, channels, sensor and bump pads. top_r06_route is the first top routed to GDS; ``top_r06_route.png`` shows its spine
and channels. ``shard_r10_route.png`` shows the routed shard
of shard_r10, ``shard_r08_route.png`` the routed shard of shard_r08 and ``shard_r05_place.png`` the placed
shard of shard_r05: the SRAMs in grey along the north edge, signal pins along the south edge.
``top_r01_place.png`` shows the first placed top.

The top's ECO stages
--------------------

The top's sign-off layout, top_r13_close (variant ``eco_close``), was built by six ECO stages on
top_r06_route's routed database. Each stage is a make target run with ``ABSTRACT_SOURCE=6_final``
and writes a final report and GDS as its own variant, from which the next stage starts.

============================= =========== ============== ==========================================================
target                        variant     run            edits
============================= =========== ============== ==========================================================
``upp_top-eco``               eco         top_r09_eco    edits chosen from the slack and clock arrivals of one
                                                         session for each mode and corner and of flat timing of
                                                         both levels (``upp_top-eco-endpoints``): hold buffers, upsized
                                                         repeaters on flat setup paths into the shards, split
                                                         clock leaves, a moved port register and a new grid above
                                                         M7 (``flow/upp_top/eco.tcl``). Then every signal wire
                                                         routed again from the global route's guides in a session
                                                         of its own (``flow/upp_top/eco_route.tcl``), 0 router
                                                         violations after eight passes, 2 h 51 min on 14 threads
``upp_top-eco-vt``            eco_vt      top_r09_eco    57 top cells on setup paths into the shards that flat
                                                         timing or the top alone on the sign-off views finds near
                                                         a miss take their SLVT twins, with no new wiring
                                                         (``flow/upp_top/eco_vt.tcl``)
``upp_top-eco-swap``          eco_swap    top_r10_swap   from the top alone on the sign-off views at SS
                                                         (``tools/eco_misses.tcl``), each register under 3 ps of
                                                         setup and the driver of each cell-driven net slower than
                                                         315 ps take their SLVT twins (a merge output register and
                                                         five register-port output buffers). Its sign-off run was
                                                         SIGNOFF OPEN on 15 port-net pins over the 320 ps slew
                                                         limit (worst ``input53/A``, 413.7 ps)
``upp_top-eco-rewire``        eco_rewire  top_r11_rewire port nets slower than 280 ps at SS routed again with their
                                                         long runs on M7 or M6 (hand-made guides), every other
                                                         signal wire routed again from its stored guides, 0 router
                                                         violations in 3 h 06 min. Its layout misses hold, setup
                                                         and slew elsewhere and is not used, but eco_port sizes
                                                         its delay buffers from its slack, so ``make signoff``
                                                         builds it
``upp_top-eco-port``          eco_port    top_r12_port   the same 41 port nets rewired on M7 and M6 with every
                                                         other wire kept and the clock tree's non-default rule
                                                         taken off for the router, and 17 BUFx2 RVT delay buffers
                                                         for the inputs that the faster edges speed up. It left
                                                         no slow edge, but three event inputs whose coupling the new
                                                         M7 runs changed missed setup at SS by 5.3 ps and hold at
                                                         FF by 5.6 ps (7.7 ps in shift mode, top alone)
``upp_top-eco-close``         eco_close   top_r13_close  the first buffer after ``evt_data[107]``'s port takes its
                                                         SLVT twin, and ``evt_data[97]`` and ``[122]`` get two
                                                         delay buffers each, routed with every other wire kept
                                                         (4 / 1 / 1 / 0 router violations, 54 min). The lists come
                                                         from ``upp_top-eco-close-endpoints``, the top alone on
                                                         the sign-off views
============================= =========== ============== ==========================================================

The release's partition ECO (``make upp_shard-eco`` at d582c8a, now
``flow/release-1.0/upp_shard/eco.tcl``, shard_r12_eco) splits clock
leaves whose register pins see a slow edge onto copies of their buffer, with sinks grouped within
20 um, and routes the changed nets again. ``-D layout=base`` judges the flow's own layout. The
partition's views for the top's sign-off (``make upp_shard-abstract-signoff``,
``tools/view_margins.tcl``) are the ECO's views with each input's setup and hold constraints raised
by what the on-chip derates cost it inside the partition, since ``write_timing_model`` leaves the
derates out. The runs of eco_port and eco_close were started from their stage commands, because
eco_rewire's stage stamp no longer matches its script (doc/release-1.0.rst, "Open").
