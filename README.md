# Tamandua-UPP

Tamandua-UPP is the user-plane session lookup block of a 5G core probe chip.
It takes two streams of parsed GTP-U headers, looks each key up in a sharded
two-choice cuckoo table of 16,384 slots, and returns one result per header in
arrival order, at two lookups per cycle while it absorbs one control event
every 16 cycles. It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V,
100 C) as a top level, `upp_top`, with eight copies of one hardened partition,
`upp_shard`, 64 SRAMs and a thermal and voltage sensor macro. The chip
carries two of these blocks.

![The top's sign-off layout (r23, `make upp_top-picture`): the eight shards by outline and name, the spine's wiring between the two rows (M2 purple, M3 gold, M4 teal), the channels, and the sensor at the spine centre; bump pads left out](runs/top_r23_eco.png)

## Status

The RTL is the one frozen at 709fecc with the change of 238fcd8 and three
repairs, each with a testbench check that failed before it (commits d13a00e
to 5d9346a). A core register access right after a ref_clk reset alone no
longer fails; the core outputs (`hdr*_ready`, `res*_valid`, `evt_credit`,
`evt_link_up`) are low from the third core_clk edge after `core_rst_n`
falls, the edge at which the reset clears the logic behind them; and a
retry walk after a delete stops after 4 moves, so that the event link keeps
one event every 16 cycles near full load.

r23 (runs/r23_signoff.rst), one `make signoff` of 8aaff75's flow from a
clean checkout into an empty build folder, 3 h 55 min on this machine,
gives SIGNOFF PASS at both levels, each run with the lock compared:

- Partition: **SIGNOFF PASS upp_shard, 28 passed** (`signoff run
  signoff/upp_shard.toml -D layout=eco -j 4 --record`): setup +12.2 ps and
  hold +28.5 ps at SS, hold +5.5 ps at FF, 67.5 mW.
- Top: **SIGNOFF PASS upp_top, 29 passed** (`signoff run
  signoff/upp_top.toml -D layout=eco -j 12 --record`): func setup 0.0 ps at
  SS on lock-up latches (worst register +10.2 ps), hold +19.3 ps at SS and
  +8.1 ps at FF, worst slew 310.2 ps against 320, 554.9 mW, DRC, LVS and
  routing clean.

Its layouts and figures repeat those of r22 (runs/r22_signoff.rst), the
same flow's run on a build folder begun as r21's, whose reports did not
outlast their machine. The top's closing ECO routes the port nets near the
slew limit again, each long run in an M7 column that no other wire runs
along; `runs/signoff.csv` holds r23's recorded figures.

The design is nevertheless not signed off in the requirements' sense:

- The own checks on r23's layouts miss three targets: clock skew, flat
  timing at SS and the partition's final utilization (table below; rows of
  `signoff/pending`).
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
before the three repairs. The chapter Integration notes gives r22's figures
for chip integration. The runs that led here are in runs/README.rst and its
records.

## Targets and measured results

Partition and top figures are from r23's sign-off runs, and the own checks
and the scan shift simulation from the same `make signoff`, on r23's layouts
(runs/r23_signoff.rst); r22's run gave the same figures. Bench, mutant and coverage figures are from r18's
sign-off runs (runs/r18_signoff.rst), on the same RTL. Figures on SRAM paths
rest on the typical-only SRAM view and are estimates.

| target (requirement) | limit | measured | run |
|---|---|---|---|
| sustained lookups per cycle | at least 2.0 | 2.0000 | bench, workload |
| event interval, cycles | at most 16 | 16.000, worst of three fills at 14,900 keys (91%), two lookups a cycle, deletes and creates in turn | bench, churn, r18 |
| dispatch stall cycles | none planned | 0 | bench, workload |
| latency, header to result, cycles | at most 13 | 10 | bench, latency |
| capacity, keys | 16,384 | **15,682** at the first rejected insert | bench, fill, seed 1 |
| present key always found, no duplicates | always | no miss in twelve runs, and the Murphi shard model passes | bench, `make model` |
| event and dispatch credits | no loss, no deadlock | Murphi models pass | `make model` |
| 64-bit counter read through the 32-bit port | one value | proved, k-induction depth 2 | `formal-counters` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 19 (survivor 98), partition 30 / 19 (survivor 91); both survivors proved unable to change an output (specification, "Surviving mutants") | r18 (partition also r20), `formal-survivors` |
| RTL coverage, lines and branches | 90% | partition 99.3% / 98.6%, top 99.7% / 99.0% | r18 (partition also r20) |
| partition cells | about 24,000 | 23,927 at synthesis | r18 |
| top cells | about 16,000 | 30,688 at synthesis (reorder buffers) | r18 |
| partition outline, utilization | 56% | 196.56 x 140.40 um; 56.1% of the 196.56 x 138.24 um core placed, **58.5% in the final layout**, against 56 +- 2% in the own check | own checks on r23 |
| top outline | about 2:1 | 817.56 x 403.38 um (2.03:1), channels 9.70 to 9.74 um | r18, own check |
| partition setup / hold, func | 0 | +12.2 / +28.5 ps at SS (hold +5.5 ps at FF), TNS 0 | r23 |
| partition setup / hold, shift | 0 | +3,493.6 / +28.5 ps at SS | r23 |
| partition transition, capacitance | cells' limits | 0 over, worst 271.5 ps at SS | r23 |
| partition routing, DRC, LVS | clean | 0 router violations on 32,785 nets, DRC 0 on 60 of 300 windows, LVS passes | r23 |
| partition static IR drop | 0.5% | VDD 0.22%, VSS 0.22% | r23 |
| partition power | none given | 67.5 mW, TT, workload | r23 |
| partition clocks | slew 60 ps, port skew 50 ps | 44.5 ps, 22.9 ps | r23 |
| top setup / hold | 0 | func setup 0.0 ps at SS at lock-up latches (worst register +10.2 ps, `evt_data[103]`), hold +19.3 ps at SS and +8.1 ps at FF, shift setup +271.8 ps at SS | r23 |
| top transition, capacitance | slew 320 ps | 0 over, worst 310.2 ps at SS (`evt_data[93]`) | r23 |
| top clocks | slew 60 ps, port skew 50 ps | 53.9 ps, 42.5 ps | r23 |
| top power | none given | 554.9 mW, TT, workload | r23 |
| top global routing overflow | 0 | 0 | r23 |
| top detailed routing | 0 violations | 0; the routing item passes | r23 |
| SLVT share | at most 35% | partition 6.9%, top 11.3% | own checks on r23 |
| scan | every flop on a chain | 17 chains, 49,790 flops, shift simulation of both final netlists 0 wrong (SCAN PASS) | `scan-sim-top` in r23 |
| four-state simulation after reset | no unknown control output | passes: no control output unknown after three resets | own check in r23 |
| clock skew, own check | 30 ps | **missed**: partition 83.2 ps at SS, 47.6 ps at FF; top 108.5 ps at SS, 73.4 ps at FF | own checks on r23 |
| shards' insertion window, own check | 30 ps | met: the shards' registers 6.6 to 27.9 ps after the top's mean at SS, 13.4 to 29.1 ps at FF | own checks on r23 |
| shard port budgets at each placement | specification, "Port budgets" | all groups pass in both modes; the lookup inputs of shards 1 and 0 use 404.0 and 403.4 ps of 480, the outputs of shard 7 619.2 of 690 | own checks on r23 |
| flat timing, both levels, both modes | met | **missed** in func at SS: setup -6.9 ps, TNS -127.9 ps, on the event inputs (`evt_data[103]` to `u_event.arrival_data[103]`), which sign-off on the shard views passes: their outside delay counts from the register nearest the mean clock arrival, and flat timing takes that mean over the shards' registers too; hold +19.3 ps; passes at FF (+42.2 / +5.5 ps) and in shift mode (SS +271.8 / +19.3 ps, FF +597.1 / +5.5 ps), every net annotated | own checks on r23 |
| sensor keep-out | no cell, no shape below M7 | 0 cells, 0 shapes on 39,477 nets | own check on r23 |
| top static IR drop | 1.5% per rail | VDD 0.74%, VSS 1.23%, VDD_SNS 0.76% | r23 |
| top DRC, LVS, sign-off verdict | clean, SIGNOFF PASS | DRC and LVS pass, **SIGNOFF PASS upp_top, 29 passed** (partition: SIGNOFF PASS upp_shard, 28 passed) | r23 |

Every figure with its path and corner is in the run records and the own
checks' logs, the flat timing and the block's port figures in the chapter
Integration notes.

## Open items

- The five rows of `signoff/pending`: the capacity, the sensor's assumed
  conversion time, the own clock-skew limit, flat timing and the
  partition's final utilization.
- Own checks that r23's layouts miss (runs/r23_signoff.rst):
  - clock skew: partition 83.2 ps at SS and 47.6 ps at FF
    (`u_engine.g_image[1].word[318]` against `u_engine.write_word[93]`), top
    108.5 ps at SS and 73.4 ps at FF (`scan_lockup_11` against
    `u_merge.station_op_code[18]`), against the own limit of 30 ps;
  - flat timing: setup -6.9 ps at SS (TNS -127.9 ps) on the event inputs,
    whose outside delay counts from the register nearest the mean arrival;
    flat timing takes that mean over the shards' registers too, which the
    views hide from sign-off;
  - the partition's utilization, 56.1% placed, is 58.5% in the final layout,
    against 56 +- 2% (hold buffers and the clock tree).
- `make signoff` into an empty build folder took 3 h 55 min on this machine
  (r23), about half of r20's stage times on the machine before; the top's
  detailed route (1 h 20 min) and sign-off (1 h, most of it `drc`) bound
  it.
- The top's closing ECO adds four clock buffers beside register clock pins
  over the clock slew limit. They stand outside the tree that the flow
  built and balanced, and the late end of the top's skew is one of them.
- The flow's global route puts the long run of most north port nets on M5
  (204 of 244 on r21's top), where a port net with one load at the spine
  reads up to 345.9 ps at SS; the closing ECO, not the flow, routes those
  near the limit again on M7. No input port net of the top has more than
  one load, so the ECO's branches for several loads have run on no layout.
- On r18's layouts, a tree net under the clock delay buffers
  (`clknet_3_2__leaf_clock_delay_0_9_out`) was routed on M2 and M3 though
  clock nets are given M4 to M7, and the shards' input pins saw up to
  577 ps of transition at TT, which no check judges, since the partition's
  views carry no transition limit (runs/r18_signoff.rst, "Weaknesses").
  Neither was read again on r22's layouts, and neither is fixed in the flow.
- The 4-move retry walk after a delete trades capacity under churn for the
  event rate: on the churn run's fill 17 (14,900 keys) the fullest shard's
  stash filled and 10 creates were rejected as table full in the
  16,000-cycle measurement, against 1 with the 32-move walk (the capacity
  row of `signoff/pending`). At 15,300 keys a scratch run (not committed)
  gave 16.17 cycles an event on 1 of 6 seeds, so the rate is shown up to
  14,900 keys only. The fill run's first rejected insert (creates alone) is
  unchanged.
- The hand-off views of r22's layouts (`make handoff` on 8aaff75: 28 views,
  manifest PASS) write the top's timing views in the flow's mode, with
  `scan_en` free; the chapter Integration notes gives their figures. They
  were lost with r22's build folder; `make handoff` was not run on r23's
  layouts, which repeat r22's.
- The weaknesses found on the way, each with its figure, are listed in
  doc/release-1.0.rst ("Open"), runs/r18_signoff.rst,
  runs/r22_signoff.rst ("Weaknesses") and runs/r23_signoff.rst ("Not done").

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
