# Tamandua-UPP

Tamandua-UPP is the user-plane session lookup block of a 5G core probe chip.
It takes two streams of parsed GTP-U headers, looks each key up in a sharded
two-choice cuckoo table of 16,384 slots, and returns one result per header in
arrival order, at two lookups per cycle while it absorbs one control event
every 16 cycles. It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V,
100 C) as a top level, `upp_top`, with eight copies of one hardened partition,
`upp_shard`, 64 SRAMs and a thermal and voltage sensor macro. The chip
carries two of these blocks.

![The top's sign-off layout (top_r13_close, `make upp_top-picture`): the eight shards by outline and name, the spine's wiring between the two rows (M2 purple, M3 gold, M4 teal), the channels, and the sensor at the spine centre with its keep-out in red; bump pads left out](runs/top_r13_close_plan.png)

Both levels give SIGNOFF PASS in their complete sign-off runs, the partition
as shard_r13_budgets (runs/shard_r13_budgets.rst) and the top as
top_r13_close (runs/top_r13_close.rst, `build/so_top_r13_close`). The design
is nevertheless not signed off in the requirements' sense. The layouts that
give SIGNOFF PASS were built stage by stage, the top with six ECO stages on
its routed database (runs/README.rst, "The top's ECO stages"), and one
`make signoff` from a clean checkout has not yet been run to SIGNOFF PASS.
The own checks still miss three targets, and the capacity misses the
requirement (Open items).

The figures below are those of release 1.0, whose layouts the release
commit builds (Release 1.0). Since then the flow carries the ECOs' fixes at
their causes: the partition is built to its sign-off budgets with the leaf
split, a levelled clock tree and global-route layer adjustments
(runs/shard_r14_flow.rst), and the top's flow builds the bump grid, places
port buffers at their pins and stations at the shard pins they feed, spaces
its clock trunk (runs/top_r14_flow.rst) and places its north pins inside
the channels, off the supply straps (runs/top_r15_pins.rst). The top builds
on the partition's early views, written from its global-route database
once its tree is built and levelled, so that it runs beside the partition's
detailed route.

The rebuilt flow's first run from an empty build folder (runs/r15_signoff.rst,
make targets on commits 4c56903 to 0f3af15, not one `make signoff`):

- Partition: its own layout, with no ECO, gives **SIGNOFF PASS upp_shard,
  28 passed** (`signoff run signoff/upp_shard.toml -j 4 --record`, 45 min;
  runs/signoff.csv holds its figures): setup +1.3 ps at SS, hold +5.7 ps,
  clock-pin slew 42.9 ps at TT, IR 0.23% / 0.25%, DRC 0, 67.46 mW. To GDS
  in 2 h 50 min on six threads, 2 h 19 min of it in detailed routing.
- Top: the global route converged after two extra rounds, with no
  overflow. Routed from that global route on thirteen threads in the next
  session (runs/top_r15_route.rst): 0 violations after eight passes,
  3 h 15 min. Its sign-off on the routed partition's views fails
  (**SIGNOFF FAIL upp_top**, 23 passed, 6,260 s; DRC, LVS and routing
  pass): 34 nets without parasitics, which also stopped the power and drop
  checks (the scan outputs' port buffers were named with the port's
  brackets, fixed since); hold -21.7 ps at SS and -19.0 ps at FF on one
  event input (the new hold rounds after global routing target such
  misses, but this path was not among the worst on the global-route
  parasitics, so their effect on it is unproven); 11 pins over the transition limit at SS (north port nets
  routed 145 um down the channels on M3); and 118.9 ps of clock-pin slew
  on one lock-up latch. Its own checks: the shard budgets pass at every
  placement (shards 6 and 7 use 378 of 480 ps), the floorplan and reset
  checks and the scan shift through all 17 chains pass, the skew misses (98.6 ps at SS), and flat timing misses
  setup at SS by 23.9 ps on an event input.

The first single `make signoff` from an empty build folder (r16,
runs/r16_signoff.rst) started at 22:09 UTC on commit cf99b28, with the top's
flow changes of 8aa25d5, 84f5f63 and 8c360c9 (lock-up latches on the top's
tree, 30 ps more hold on the core_clk inputs in the flow, a slew margin of
35%, M3 closed in the north channels) checked out before the stages that
read them. Its partition gives **SIGNOFF PASS upp_shard, 28 passed** with
r15's figures to the last digit. The top reached its detailed route 1 h
31 min after the start; the route was killed once for memory (an ECO test
run beside it) and started again, and routed with 0 violations in 3 h 9 min
on thirteen threads (969,515 um, 550,313 vias). The top's final stage, its new closing
ECO stage (`make upp_top-eco`) and its sign-off never ran: its build
folder was lost with the machine.

Three RTL repairs followed, each with a testbench check that failed before it
(commits d13a00e to 5d9346a): a core register access right after a ref_clk
reset alone no longer fails, the core outputs (`hdr*_ready`, `res*_valid`,
`evt_credit`, `evt_link_up`) are low from the third core_clk edge after
`core_rst_n` falls, at the edge at which the reset clears the logic behind
them, and a retry walk after a delete stops after 4 moves, so the event
link keeps one event every 16 cycles near full load (churn run, 14,900 keys,
three fills: 16.000 cycles; 18.713 on one fill before the repair). Their
layout run, r17 (runs/r17_signoff.rst), is one `make signoff` from an empty
build folder started at 15:38 UTC. Its partition routed with 0 violations
but **fails sign-off** (SIGNOFF FAIL upp_shard, 25 passed): hold at SS
-8.1 ps on 7 `op_data` inputs into the operation queue, and one pin at 324 ps
against the 320 ps slew limit. The flow now asks 30 ps more hold of the
partition's inputs and sizes its drivers with a 35% slew margin (f5a8f8b),
which the next run builds with. The top routed with 0 violations in 3 h
15 min on thirteen threads (966,704 um, 545,400 vias), ending 4 h 52 min
after the start. Its closing ECO ran for the first time and stopped in
its removal of hold buffers (`GRT-0703`), after its timing sessions read
setup at SS -55.0 ps on the event inputs and hold -14.2 ps on a scan input
of shard 0; the top's sign-off has not run.

r18 (runs/r18_signoff.rst) closed r17's two routed layouts by ECO, with no
earlier stage run again. The partition's ECO is six threshold-voltage swaps
(`make upp_shard-eco`), and its layout gives **SIGNOFF PASS upp_shard,
28 passed** (`signoff run signoff/upp_shard.toml -D layout=eco -j 4
--record`, lock compared, 43 min): setup +3.9 ps and hold +1.3 ps at SS,
DRC, LVS and routing clean, 67.4 mW; runs/signoff.csv holds its figures.
The top's ECO (`make upp_top-eco`) makes 92 swaps, then adds one hold buffer,
sizes down the buffers at the end of two long port nets and puts a clock
buffer beside two slow clock pins, and routes only the changed nets with every
other net held (0 violations). Its first sign-off on that layout gave
**SIGNOFF FAIL upp_top, 28 passed; failed: placement** (`-j 12`,
1 h 40 min): the ECO's legalization had set the shards' placement status
from LOCKED to PLACED, and the placer's check refused the four north shards
for padding. Every other group passed: setup 0.0 ps at SS on a lock-up latch
(+29.0 ps at TT), hold +5.1 ps at FF, no pin over the slew limits (worst
315.8 ps at SS, clock pins 56.1 ps at TT), IR drop 0.74% / 1.23% / 0.76%,
DRC, LVS and routing clean, 554.3 mW. The ECO now restores each cell's
status (7e3a5f8); its sign-off on the mended layout started at 08:26 UTC
and had not ended when this was written (runs/r18_signoff.rst).

## Targets and measured results

Bench figures are from `signoff run ... --only bench` on commit 238fcd8 (the
RTL frozen at 709fecc, with one change for a failing test) and from the
sign-off runs, but for the event interval, mutants and coverage, which are
from the repaired RTL (commits e3a91de to 1e2405c: CI's sign-off groups and
`--only coverage`, and r17's partition sign-off). Partition and top figures are from r18's sign-off runs (runs/r18_signoff.rst:
the partition's `/var/cache/so_r19_shard`, the top's `/var/cache/so_r19b_top`), on
r17's layouts with the closing ECOs of commits 63ed677 to 7e3a5f8. The own
checks of clock skew, port budgets and flat timing, and the outlines, are
release 1.0's (shard_r13_budgets and top_r13_close, `build/checks_r13_close`,
commit e1cc51a; flat timing `build/flat_shift`, commit c80323b,
runs/top_r13_flat.rst): they have not been run on r18's layouts. Figures on SRAM paths rest on the typical-only SRAM
view and are estimates.

| target (requirement) | limit | measured | run |
|---|---|---|---|
| sustained lookups per cycle | at least 2.0 | 2.0000 | bench, workload |
| event interval, cycles | at most 16 | 16.000, worst of three fills at 14,900 keys (91%), two lookups a cycle, deletes and creates in turn | bench, churn |
| dispatch stall cycles | none planned | 0 | bench, workload |
| latency, header to result, cycles | at most 13 | 10 | bench, latency |
| capacity, keys | 16,384 | 15,682 at the first rejected insert | bench, fill, seed 1 |
| present key always found, no duplicates | always | no miss in twelve runs, and the Murphi shard model passes | bench, `make model` |
| event and dispatch credits | no loss, no deadlock | Murphi models pass | `make model` |
| 64-bit counter read through the 32-bit port | one value | proved, k-induction depth 2 | `formal-counters` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 19, partition 30 / 19; the three survivors of the frozen RTL were proved unable to change an output (specification, "Surviving mutants") | CI's sign-off groups on e3a91de, r17, `formal-survivors` |
| RTL coverage, lines and branches | 90% | partition 99.3% / 98.6%, top 99.7% / 99.0% | `--only coverage` on 1e2405c, r17 |
| partition cells | about 24,000 | 23,927 at synthesis | r18 |
| top cells | about 16,000 | 30,688 at synthesis (reorder buffers) | r18 |
| partition outline, utilization | 56% | 196.56 x 140.40 um, 56% placed | shard_r13_budgets |
| top outline | about 2:1 | 817.56 x 403.38 um (2.03:1), channels 9.70 to 9.74 um | top_r13_close, own check |
| partition setup / hold, func | 0 | +3.9 / +1.3 ps at SS (hold +2.4 ps at FF), TNS 0 | r18 |
| partition setup / hold, shift | 0 | +3,499.6 / +1.3 ps | r18 |
| partition transition, capacitance | cells' limits | 0 over, worst 303.6 ps at SS | r18 |
| partition routing, DRC, LVS | clean | 0 router violations on 31,820 nets, DRC 0 on 60 of 300 windows, LVS passes | r18 |
| partition static IR drop | 0.5% | VDD 0.22%, VSS 0.23% | r18 |
| partition power | none given | 67.4 mW, TT, workload | r18 |
| partition clocks | slew 60 ps, port skew 50 ps | 45.7 ps, 25.7 ps | r18 |
| top setup / hold | 0 | func setup 0.0 ps at SS at a lock-up latch (+29.0 ps at TT), hold +5.1 ps at FF, shift setup +294.9 ps, TNS 0 | r18 |
| top transition, capacitance | slew 320 ps | 0 over, worst 315.8 ps at SS | r18 |
| top clocks | slew 60 ps, port skew 50 ps | 56.1 ps, 26.6 ps | r18 |
| top power | none given | 554.3 mW, TT, workload | r18 |
| top global routing overflow | 0 | 0 | r17 (kept by the ECO) |
| top detailed routing | 0 violations | 0, with 0 opens and 0 shorts on 39,239 nets | r18 |
| SLVT share | at most 35% | partition 7.5%, top 11.2% | own check on r18's layouts |
| scan | every flop on a chain | 17 chains, 49,790 flops, shift simulation of both final netlists 0 wrong (SCAN PASS) | `scan-sim-top` on r18's layouts |
| four-state simulation after reset | no unknown control output | passes | own check, commit 238fcd8 |
| clock skew, own check | 30 ps | **missed**: partition 134.3 ps, top 105.0 ps at SS; west shards 26.6 to 32.5 ps after the top's registers, east 14.0 to 14.9 ps before | own checks, `build/clk_fix` |
| shard port budgets at each placement | specification, "Port budgets" | **missed**: lookup inputs of shards 6 and 7 use 575.4 and 557.3 ps of 480 (`build/clk_fix`) | own checks |
| flat timing, both levels, both modes | met | **missed** in func at SS: setup -55.8 ps, TNS -147.6 ps, on the lookup inputs of shards 6 and 7 (sign-off on the views +12.2 ps); passes at FF (+5.0 / +7.2 ps) and in shift mode (SS +354.2 / +23.7 ps, FF +629.8 / +7.2 ps), every net annotated | own checks, `build/flat_shift` |
| sensor keep-out | no cell, no shape below M7 | 0 cells, 0 shapes | own check |
| top static IR drop | 1.5% per rail | VDD 0.74%, VSS 1.23%, VDD_SNS 0.76% | r18 |
| top DRC, LVS, sign-off verdict | clean, SIGNOFF PASS | DRC 0 on 673 of 3,362 windows, LVS passes, sign-off of the mended layout running at this writing, its first run failed placement alone | r18 |

Every figure with its path and corner is in the run records, the flat timing
and the block's port figures in doc/integration.rst.

## Open items

- The five rows of `signoff/pending`, for the capacity, the sensor's assumed
  conversion time, the port budgets of shards 6 and 7, the own clock-skew
  limit and flat timing, which misses setup at SS on the lookup inputs of
  shards 6 and 7 because the partition's views leave out the slow edge at
  those pins (integration notes, "Flat timing").
- `make signoff` from a clean checkout has not been run to SIGNOFF PASS.
  The signed-off layouts of r18 are r17's routed layouts (stages of commit
  e3a91de) with the closing ECOs of commits 63ed677 to 7e3a5f8, run target by
  target on r17's build folder (runs/r18_signoff.rst). A clean run would
  rebuild the partition with f5a8f8b's flow changes, which no layout has yet
  run, and does not fit in one session: the top reaches its detailed route
  1 h 31 min after the start, the route takes about 3 h 15 min on thirteen
  threads, and the final stage (22 min), the closing ECO (about 25 min) and
  the top's sign-off (1 h 40 min at `-j 12`) follow. The router's time goes
  to the top's 970 mm of wire and the fixed shapes of its rails and bump grid,
  not to cell density (runs/top_r15_route.rst).
- Causes behind r18's top ECO, for the flow: the north port nets run 144 um
  from their pins to a buffer at the spine, and the ports' driving cell into
  that load gives 305 to 325 ps at SS against 320 ps; a tree net under the
  clock delay buffers (`clknet_3_2__leaf_clock_delay_0_9_out`) was routed on
  M2 and M3 though clock nets are given M4 to M7; and the shards' input pins
  see up to 577 ps of transition at TT, which no check judges, since the
  partition's views carry no transition limit (runs/r18_signoff.rst,
  "Weaknesses"). None is fixed in the flow yet.
- The 4-move retry walk after a delete trades capacity under churn for the
  event rate: on the churn run's fill 17 (14,900 keys) the fullest shard's
  stash filled and 10 creates were rejected as table full in the
  16,000-cycle measurement, against 1 with the 32-move walk (the capacity
  row of `signoff/pending`). At 15,300 keys a scratch run (not committed)
  gave 16.17 cycles an event on 1 of 6 seeds, so the rate is shown up to
  14,900 keys only. The fill run's first rejected insert (creates alone) is
  unchanged.
- The event inputs' hold at FF after global routing came from the stage's
  own repair, which estimates its new buffers' nets from placement until
  they are routed (r15's top: +12.0 ps in the repair, -10.8 ps on the
  routes); the flow now runs hold rounds on the stage's routes
  (flow/common/post_global_route.tcl: +12.0 ps on the same database after
  two rounds); r16's top ran them (four rounds, +6.9 ps at FF in the
  flow's mode, which asks 30 ps more of the core_clk inputs than sign-off)
  and is routed but not yet extracted. The closing ECO's timing sessions
  (`make upp_top-eco`) matched r15's sign-off hold and setup to 0.1 ps, and
  r18's to the tenth as well (runs/r18_signoff.rst). The input reference
  was where it should be (runs/top_r15_route.rst; r15's record had read
  it as stale). The partition's early views of r15 (from its tree
  database) put its registers about 22 ps earlier at SS than its routed
  views do; views from its global-route database, which the flow now
  reads, put them 13.4 ps earlier (runs/r15_signoff.rst).
- The rebuilt partition misses the own skew limit (78.5 ps at SS, 53.1 ps
  at FF) with 3,643 hold buffers (release 2,197); its hold slack at
  sign-off is 5.7 ps. Of the 78.5 ps at SS, 30.2 ps come from 24 write-word
  registers behind two leaf-split buffers that stand 43 um from the buffer
  feeding them (413.7 to 416.3 ps, the next sink 386.1 ps); the fix belongs
  in the tree stage and needs a partition run (runs/top_r15_route.rst). The top missed the output budgets of shards 6 and 7
  at global route in top_r14_flow, not yet checked on r15.
- The weaknesses found on the way, each with its figure, are listed in
  doc/release-1.0.rst ("Open").

## Use

The test command is `make ci`, which `.ci/run` calls on a clean checkout.
It runs the sign-off command's lock, design, bench and mutant checks for both
levels, the partition's flow through placement and its placed-database
checks, the sign-off early checks of both levels, the floorplan check with
its planted faults, the four-state simulation after reset, and the scan
shift simulation of the partition's chains.

| target | what it does |
|---|---|
| `make ci` | the landing test above |
| `make upp_shard-place`, `make upp_top-place` | one level up to a stage (also `-synth`, `-floorplan`, `-placecheck`, `-cts`, `-grt`, `-route`, `-final`) |
| `make upp_shard-abstract-signoff` | the partition's LEF and Liberty for each corner from its routed layout, and the views with the on-chip derates in the input constraints, which time the top at sign-off |
| `make upp_shard-eco` | the partition's closing ECO on its routed layout (variant `eco`, which its views, sign-off and the top read): threshold-voltage swaps decided in timing sessions of the layout as sign-off times it, one corner a session; part of `make signoff` |
| `make upp_top-eco` | the top's closing ECO on its routed layout (variant `eco`, which sign-off and the own checks read): the layout timed as sign-off times it, one corner a session; threshold-voltage swaps, then hold buffers added where hold would miss and taken out where setup would miss, buffers on port nets over the slew limit sized down, clock buffers beside clock pins over the clock slew limit, and the changed nets routed with every other net held; part of `make signoff` |
| `make upp_top-picture` | the picture above |
| `make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=tools/report_stage.tcl` (or `tools/port_reference.tcl`) `REPORT_STAGE=5_1_grt` | a stage database's slack, worst paths and cell counts (or the port budgets' reference pin against each corner's mean), for runs/ |
| `make handoff` | the views for chip integration in `build/handoff/` (doc/integration.rst, "Hand-off views") |
| `make own-checks`, `make own-checks-fails` | the project's own checks beside the sign-off command, and each on a planted fault |
| `make scan-sim-shard`, `make scan-sim-top`, `make scan-sim-fails` | shift simulation through every scan chain, and a cut link that it must refuse |
| `make model` | the Murphi models (outside CI, about 5 minutes) |
| `make -f tests/formal/formal.mk formal-counters`, `formal-survivors` | the proofs of the counter snapshot and of the three surviving mutants, with `-bad` variants that must fail |
| `make signoff` | both levels to GDS, the top's closing ECO, then the sign-off run of each level and the own checks, the partition's sign-off beside the top's stages (hours; each stage's time goes to `build/stage_times.tsv`) |

Only SIGNOFF PASS of the sign-off command is signed off. Stage databases stay
under `build/`, and a stage is redone only when the content of its inputs
changes. Make `build/` a link to a folder under `/var/cache` to keep them.

Tools that the project needs: the machine's `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator 5, SymbiYosys with Z3, Icarus
Verilog, KLayout, and Rumur (Debian package `rumur`) for `make model`.

## Release 1.0

Release 1.0 hands over the layouts that give SIGNOFF PASS, shard_r13_budgets
and top_r13_close, with the views of `make handoff`. Their sign-off
configuration is that of commit d582c8a, on which the top's `--release` run
was made; the partition's ran on 70c3201, whose configuration and layouts
are the same. The release notes are doc/release-1.0.rst. The six ECO stages
that made the release's top layout, and the partition's clock-leaf ECO, are
kept in `flow/release-1.0/` as they were at d582c8a, whose Makefile runs
them; this tree's Makefile and CI do not.

| item | entry |
|---|---|
| commit | d582c8a (sign-off configuration and layouts); this commit's hand-off and documents |
| `make signoff` from a clean checkout | not run; the design is not signed off in the requirements' sense |
| `signoff run signoff/upp_shard.toml --release -j 4` | SIGNOFF PASS upp_shard, 29 passed (`build/so_rel_shard`, 1 h 13 min, on 70c3201, whose configuration and layouts are d582c8a's) |
| `signoff run signoff/upp_top.toml --release -j 12` | SIGNOFF PASS upp_top, 30 passed (`build/so_rel_top2`, 1 h 57 min); the first run on 70c3201 (`build/so_rel_top`, -j 8, 2 h 47 min) failed its record check alone, on the new outline goal's figure die_aspect, which `--only placement,goals --record` then wrote |
| `make handoff` | 28 views and the flat timing summary in `build/handoff/`, listed with sha256 in its manifest, which names the commit |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, partition, shard pipeline and engine, design review, integration notes, release notes |
| `rtl/` | `common/` package and wrappers, `shard/` the partition, `top/` the top level and the sensor stub |
| `tb/` | testbench, reference model, simulation models of the SRAM, the clock gate and the sensor |
| `model/` | Murphi models of the event link, the dispatch credits and the shard engine |
| `flow/` | flow settings and hooks by level, constraints by mode; `release-1.0/` the release's ECO scripts of both levels, run by d582c8a's Makefile, not by this tree's |
| `views/` | the sensor's LEF and Liberty, written from its data sheet |
| `signoff/` | sign-off configurations, the locked limits, the pending list |
| `tests/` | formal proofs, planted-fault generators of the own checks, model counterexamples |
| `tools/` | the hash row generator, the own checks, the scan shift simulation, report and picture scripts |
| `runs/` | run table, run records and layout pictures |
