# Tamandua-UPP

Tamandua-UPP is the user-plane session lookup block of a 5G core probe chip.
It takes two streams of parsed GTP-U headers, looks each key up in a sharded
two-choice cuckoo table of 16,384 slots, and returns one result per header in
arrival order, at two lookups per cycle while it absorbs one control event
every 16 cycles. It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V,
100 C) as a top level, `upp_top`, with eight copies of one hardened partition,
`upp_shard`, 64 SRAMs and a thermal and voltage sensor macro. The chip
carries two of these blocks.

![The top's sign-off layout (r18, `make upp_top-picture`): the eight shards by outline and name, the spine's wiring between the two rows (M2 purple, M3 gold, M4 teal), the channels, and the sensor at the spine centre; bump pads left out](runs/top_r18_eco.png)

## Status

The RTL is the one frozen at 709fecc with the change of 238fcd8 and three
repairs, each with a testbench check that failed before it (commits d13a00e
to 5d9346a). A core register access right after a ref_clk reset alone no
longer fails; the core outputs (`hdr*_ready`, `res*_valid`, `evt_credit`,
`evt_link_up`) are low from the third core_clk edge after `core_rst_n`
falls, the edge at which the reset clears the logic behind them; and a
retry walk after a delete stops after 4 moves, so that the event link keeps
one event every 16 cycles near full load.

Its layouts give SIGNOFF PASS at both levels, each run with the lock
compared (runs/r18_signoff.rst; figures in runs/signoff.csv):

- Partition: **SIGNOFF PASS upp_shard, 28 passed** (`signoff run
  signoff/upp_shard.toml -D layout=eco -j 4 --record`, 43 min,
  `/var/cache/so_r19_shard`): setup +3.9 ps and hold +1.3 ps at SS,
  67.4 mW.
- Top: **SIGNOFF PASS upp_top, 29 passed** (`signoff run
  signoff/upp_top.toml -D layout=eco -j 14 --record`, 1 h 34 min,
  `/var/cache/so_r19b_top`): setup 0.0 ps at SS on a lock-up latch, hold
  +5.1 ps at FF, 554.3 mW, DRC, LVS and routing clean.

The layouts are r17's (runs/r17_signoff.rst), built from an empty build
folder by the stages of commit e3a91de and routed with 0 violations at both
levels, closed by the ECOs of commits 63ed677 to 7e3a5f8 (r18): six
threshold-voltage swaps in the partition; at the top 92 swaps, one hold
buffer, two port-net buffers sized down and two clock buffers, with the
changed nets routed and every other net held.

The design is nevertheless not signed off in the requirements' sense:

- The r18 layouts were made target by target on r17's build folder, not by
  one `make signoff` from a clean checkout, and the partition's flow has
  changed since (f5a8f8b: 30 ps more hold on its inputs, a 35% slew margin),
  so a clean checkout does not rebuild them. r20 (runs/r20_signoff.rst), one
  `make signoff` from a clean checkout of bbcb6d0's flow, gives **SIGNOFF
  PASS upp_shard, 28 passed** for its partition (setup +12.2 ps, hold
  +28.5 ps at SS, +5.5 ps at FF); its top routed with 0 violations, and its
  final stage, closing ECO and sign-off had not run when this was written.
- The own checks on these layouts (`make own-checks`,
  `/var/cache/upp_run17/checks_r19`) miss four targets: clock skew, the
  shards' insertion window, flat timing at SS and the partition's
  utilization (table below).
- The capacity misses the requirement.

The flow carries the fixes of release 1.0's ECOs at their causes: the
partition is built to its sign-off budgets with the leaf split, a levelled
clock tree and global-route layer adjustments (runs/shard_r14_flow.rst), and
the top's flow builds the bump grid, places port buffers at their pins and
stations at the shard pins they feed, spaces its clock trunk
(runs/top_r14_flow.rst) and places its north pins inside the channels, off
the supply straps (runs/top_r15_pins.rst). The top builds on the
partition's early views, written from its global-route database once its
tree is built and levelled, so that it runs beside the partition's detailed
route. Release 1.0 (below) is the earlier signed-off layout, of the RTL
before the three repairs. The chapter Integration notes gives r18's figures
for chip integration. The runs that led here are in runs/README.rst and its
records.

## Targets and measured results

Bench, mutant, coverage, partition and top figures are from r18's sign-off
runs (runs/r18_signoff.rst: the partition's `/var/cache/so_r19_shard`, the
top's `/var/cache/so_r19b_top`), on r17's layouts with the closing ECOs of
commits 63ed677 to 7e3a5f8. The own checks are `make own-checks` on the same
layouts (`/var/cache/upp_run17/checks_r19`, run from commit 419933b's
scripts), the scan shift simulation `make scan-sim-top` on them. Figures on
SRAM paths rest on the typical-only SRAM view and are estimates.

| target (requirement) | limit | measured | run |
|---|---|---|---|
| sustained lookups per cycle | at least 2.0 | 2.0000 | bench, workload |
| event interval, cycles | at most 16 | 16.000, worst of three fills at 14,900 keys (91%), two lookups a cycle, deletes and creates in turn | bench, churn, r18 |
| dispatch stall cycles | none planned | 0 | bench, workload |
| latency, header to result, cycles | at most 13 | 10 | bench, latency |
| capacity, keys | 16,384 | 15,682 at the first rejected insert | bench, fill, seed 1 |
| present key always found, no duplicates | always | no miss in twelve runs, and the Murphi shard model passes | bench, `make model` |
| event and dispatch credits | no loss, no deadlock | Murphi models pass | `make model` |
| 64-bit counter read through the 32-bit port | one value | proved, k-induction depth 2 | `formal-counters` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 19 (survivor 98), partition 30 / 19 (survivor 91); both survivors proved unable to change an output (specification, "Surviving mutants") | r18, `formal-survivors` |
| RTL coverage, lines and branches | 90% | partition 99.3% / 98.6%, top 99.7% / 99.0% | r18 |
| partition cells | about 24,000 | 23,927 at synthesis | r18 |
| top cells | about 16,000 | 30,688 at synthesis (reorder buffers) | r18 |
| partition outline, utilization | 56% | 196.56 x 140.40 um; 56.0% of the 196.56 x 138.24 um core placed, **58.2% in the final layout**, against 56 +- 2% in the own check | own check, `check-floorplan` on r17's placement and `own-check-floorplan` on r18 |
| top outline | about 2:1 | 817.56 x 403.38 um (2.03:1), channels 9.70 to 9.74 um | r18, own check |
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
| four-state simulation after reset | no unknown control output | passes: no control output unknown after three resets | own check, r18's RTL |
| clock skew, own check | 30 ps | **missed**: partition 61.5 ps SS, 51.2 ps FF; top 98.8 ps SS, 73.7 ps FF; the registers of shards 0 to 3 (west) 43.8 to 48.0 ps after the top's mean at SS against 30 allowed, those of shards 4 to 7 18.9 to 28.3 ps after it | own checks on r18 |
| shard port budgets at each placement | specification, "Port budgets" | all 32 groups pass in both modes; the lookup inputs of shards 6 and 7 use 373.5 and 374.1 ps of 480, the outputs of shard 7 632.1 of 690 | own checks on r18 |
| flat timing, both levels, both modes | met | **missed** in func at SS: setup -19.9 ps, TNS -851.9 ps, on the event inputs (`evt_data[74]` to `u_event.arrival_data[74]`), which sign-off on the shard views passes: their outside delay counts from the register nearest the mean clock arrival, and flat timing takes that mean over the shards' registers too (a reference at 716.7 ps at SS, against sign-off's mean of 640.9 ps); hold +22.4 ps; passes at FF (+45.7 / +6.4 ps) and in shift mode (SS +294.9 / +22.4 ps, FF +608.6 / +6.4 ps), every net annotated | own checks on r18 |
| sensor keep-out | no cell, no shape below M7 | 0 cells, 0 shapes | own check on r18 |
| top static IR drop | 1.5% per rail | VDD 0.74%, VSS 1.23%, VDD_SNS 0.76% | r18 |
| top DRC, LVS, sign-off verdict | clean, SIGNOFF PASS | DRC 0 on 673 of 3,362 windows, LVS passes, **SIGNOFF PASS upp_top, 29 passed** (partition: SIGNOFF PASS upp_shard, 28 passed) | r18 |

Every figure with its path and corner is in the run records and the own
checks' logs, the flat timing and the block's port figures in the chapter
Integration notes.

## Open items

- The top's `electrical` check failed on 756eea4 from a clean checkout:
  three event-input pins over 320 ps at SS, worst `hold27390/A` 345.9 ps.
  The closing ECO now routes such two-pin port nets again on M7. In r21's
  trial the six listed pins read 94.8 to 172.4 ps afterwards, and r21's
  top sign-off passed `electrical`. Its `slack` check missed setup by
  16.2 ps at SS on `evt_data[47]`. The run did not reach a verdict
  (runs/r21_signoff.rst).
- The five rows of `signoff/pending`: the capacity, the sensor's assumed
  conversion time, the own clock-skew limit, flat timing and the
  partition's final utilization.
- `make signoff` from a clean checkout has not been run to SIGNOFF PASS at
  the top. r20 signed off its partition and routed its top with 0
  violations; the top's final stage, ECO and sign-off did not run within the
  session. r20's top is the first with the tree stage aimed at the
  partition's mean register insertion (bbcb6d0); whether it meets the own
  insertion window is unknown until it is extracted, and the early views
  still put that mean about 19 ps before the routed partition's (r17).
  The signed-off layouts of r18 are r17's routed layouts (stages of commit
  e3a91de) with the closing ECOs of commits 63ed677 to 7e3a5f8, run target by
  target on r17's build folder (runs/r18_signoff.rst). A clean run rebuilds
  the partition with f5a8f8b's flow changes, which no signed-off layout has
  run, and does not fit in one session: the top reaches its detailed route
  about 1 h 30 min after the start, the route takes about 3 h 15 min on
  thirteen threads, and the final stage (22 min), the closing ECO (about
  25 min) and the top's sign-off (1 h 34 min at `-j 14`) follow. The
  router's time goes to the top's 970 mm of wire and the fixed shapes of its
  rails and bump grid, not to cell density (runs/top_r15_route.rst).
- Own checks that r18's layouts miss (`/var/cache/upp_run17/checks_r19`):
  - clock skew: partition 61.5 ps at SS and 51.2 ps at FF, whose latest
    sinks are the engine's image-word registers (`g_image[1].word[285]` at
    414.6 ps at SS, against 353.1 ps at the ingress queue); top 98.8 ps at SS
    and 73.7 ps at FF, against the own limit of 30 ps;
  - the shards' insertion window: the registers of shards 0 to 3, fed by
    the trunk's west branch (clock pins at 335.0 to 339.1 ps at SS, those of
    shards 4 to 7 at 310.0 to 319.4 ps), stand 43.8 to 48.0 ps after the
    top's mean at SS and 38.1 to 40.6 ps at FF, against 30 ps;
  - flat timing: setup -19.9 ps at SS (TNS -851.9 ps) on the event inputs,
    whose outside delay counts from the register nearest the mean arrival;
    flat timing takes that mean over the shards' registers too, which the
    views hide from sign-off (its reference at 716.7 ps at SS, against a
    mean of 640.9 ps in sign-off's report);
  - the partition's utilization, 56.0% placed, is 58.2% in the final layout,
    against 56 +- 2% (hold buffers and the clock tree).
- The partition's hold margin at SS is 1.3 ps; the sign-off command's notes
  on closing read hold inside a block 4 to 6 ps worse in flat timing than
  alone on another design, and flat timing here reads +22.4 ps at SS and
  +6.4 ps at FF.
- The top ECO's two clock buffers stand outside the tree that the flow
  built and balanced.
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
- The hand-off views of r18's layouts (`make handoff`, from commit
  0ecdcff: 28 views, its own view, SDC and GDS checks pass) write the top's
  timing views in the flow's mode, with `scan_en` free; the chapter
  Integration notes gives their figures.
- The weaknesses found on the way, each with its figure, are listed in
  doc/release-1.0.rst ("Open") and runs/r18_signoff.rst ("Weaknesses").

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
