# Tamandua-UPP

Tamandua-UPP is the user-plane session lookup block of a 5G core probe chip.
It takes two streams of parsed GTP-U headers, looks each key up in a sharded
two-choice cuckoo table of 16,384 slots, and returns one result per header in
arrival order, at two lookups per cycle while it absorbs one control event
every 16 cycles. It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V,
100 C) as a top level, `upp_top`, with eight copies of one hardened partition,
`upp_shard`, 64 SRAMs and a thermal and voltage sensor macro.

![Routed partition (shard_r10, the layout under shard_r12_eco): SRAMs in grey along the north edge, the logic band's wiring below](runs/shard_r10_route.png)

![Routed top (top_r06_route): the spine's and channels' wiring; the eight shard copies and the sensor are left blank](runs/top_r06_route.png)

The design is not signed off. The RTL is frozen (commit 709fecc; one later
change for a failing test, commit 238fcd8). The partition is signed off:
shard_r12_eco (`runs/shard_r12_eco.rst`), an ECO on shard_r10's routed layout
that splits six slow clock leaves onto copies of their buffers, gives
SIGNOFF PASS (setup +12.7 ps, hold +9.7 ps, clock-pin slew 48.9 ps, port
skew 41.8 ps, DRC, LVS, IR 0.22%, power 67.8 mW), and again as
shard_r13_budgets with the port budgets split from the routed placements
(`runs/shard_r13_budgets.rst`: SIGNOFF PASS, output setup +17.5 ps at SS). The
top (`runs/top_r06_route.rst`) is routed with 0 router violations and
streamed with the eight shard copies, but fails sign-off on clock-pin slew
(128.2 ps on 52 pins), static drop (VDD 5.98%, VSS 7.04% against 1.5%) and
the event port's inputs (setup -8.4 ps SS, hold -20.0 ps FF). Flat timing
across both levels misses setup by 29.6 ps and hold by 19.9 ps at SS in
functional mode, and the lookup inputs of shards 6 and 7 miss their port
budget. The top's ECO (`make upp_top-eco`, `runs/top_r07_eco.rst`,
`runs/top_r08_eco.rst`) replaces the grid above M7 (the sign-off's drop
check passes it on top_r06's routing: VDD 0.74%, VSS 1.23%, VDD_SNS 0.76%)
and mends the timing misses from per-corner slack. Its detailed route, with
the untouched nets' wires kept, stopped on a pin without an access point three
times in two runs (DRT-1231), and no ECO layout exists yet. The ECO now routes every
signal wire again in a session of its own (`flow/upp_top/eco_route.tcl`),
which has not run.

## Targets and measured results

Each figure names the run that gave it. The partition's layout figures are
from shard_r12_eco's sign-off run (shard_r10's layout on the frozen RTL,
commit 9d00383 for the partition, with the ECO of commit 580562c), the top's
from top_r06_route on commit 709fecc's RTL, its sign-off run and the own
checks in `build/checks_r06`. Bench figures are from `signoff run ... --only bench`
on commit 238fcd8 (16 of 16 tests) and the partition's sign-off run; the
mutant and coverage figures from the sign-off runs named. Figures on SRAM
paths rest on the typical-only SRAM view scaled by the constraints' derates
and are estimates.

| target (requirement) | limit | measured | run |
|---|---|---|---|
| sustained lookups per cycle | at least 2.0 | 2.0000 | bench, workload |
| event interval, cycles | at most 16 | 16.000 | bench, workload |
| dispatch stall cycles in the workload | none planned | 0 | bench, workload |
| latency, header to result, cycles | at most 13 | 10 | bench, latency |
| capacity, keys | 16,384 | 15,682 at the first rejected insert (16,384 slots and 128 stash entries) | bench, fill, seed 1 |
| present key always found, no duplicates | always | no miss in twelve runs; Murphi shard model passes (122,942 and 2,238,441 states) | bench; `make model` |
| event and dispatch credits | no loss, no deadlock | Murphi event_link 1,675,256 and dispatch 2,921,323 states pass | `make model` |
| 64-bit counter read through the 32-bit port | one value | proved by k-induction, depth 2, smtbmc z3 | `formal-counters` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 of 30 / 18 of 20 (survivors 94 and 98); partition 30 of 30 / 19 of 20 (survivor 91); all three proved unable to change an output (91 under the top's credit rules) | sign-off runs of top_r06_route and shard_r12_eco; `formal-survivors` (11 s) |
| RTL coverage, lines and branches | 90% | partition 99.3% / 98.6%; top: the coverage check passes (3 of 3) | sign-off runs of shard_r12_eco and top_r06_route |
| partition cells | about 24,000 (ceiling 48,000) | 23,936 at synthesis, 27,503 routed | shard_r12_eco |
| top cells | about 16,000 (ceiling 32,000) | 36,606 routed (its reorder buffers take most), shards and SRAMs as macros | top_r06_route, `own-check-vt-top` |
| partition outline, utilization | 56% | 196.56 x 140.40 um; 56% placed, 57.3% routed | shard_r12_eco, sign-off |
| top outline | about 2:1 | 817.56 x 403.38 um (2.03:1), channels 9.70 to 9.74 um | top_r06_route, `own-check-top-floorplan` |
| partition setup / hold WNS, func | 0 | SS +12.7 / +11.5 ps; TT +251.9 / +14.7 ps; FF +379.2 / +9.7 ps; TNS 0; extracted | shard_r12_eco, sign-off |
| partition setup / hold WNS, shift | 0 | SS +5,498.4 / +11.5 ps; FF +5,729.2 / +9.7 ps | shard_r12_eco, sign-off |
| partition transition, capacitance | cells' limits | 0 over | shard_r12_eco, sign-off |
| partition routing, DRC, LVS | clean | router 0 violations, wire 324,666 um; DRC 0 on 60 of 300 windows (ASAP7 has no antenna rules); LVS passes (metal traced to pins, no device extraction in ASAP7) | shard_r12_eco, sign-off |
| partition static IR drop | 0.5% | VDD 0.18%, VSS 0.22% (1.5 mV), at the workload's power, supplies ideal at the M6 pins | shard_r12_eco, sign-off |
| partition power | none given | 67.8 mW at TT, workload (SRAMs 63.6 mW as stated for IR) | shard_r12_eco, sign-off |
| partition clocks | clock-pin slew 60 ps at TT, port-register skew 50 ps | slew 48.9 ps (207.1 ps before the ECO); port skew 41.8 ps | shard_r12_eco, sign-off |
| top setup / hold WNS, sign-off (the top on the shard's views) | 0 | func SS -8.4 / -1.2 ps; TT 0.0 / -8.7 ps; FF +51.4 / -20.0 ps; shift setup SS +355.6 ps, hold as func; all misses on the event port's inputs | top_r06_route, sign-off (the run's slack reports) |
| top global routing overflow | 0 | 0 after the first pass, 960,709 um; repair left -16.1 ps at SS (a merge output register) | top_r06_route |
| top detailed routing | 0 violations | 0 after seven passes (15,689 after the first), 877,692 um, 2 h 48 min on 12 threads; the ECO's route: 1,162 and 924 after two passes, then stopped (DRT-1231) | top_r06_route; top_r07_eco |
| SLVT share | at most 35% | partition 6.1%; top 11.6%, both routed | `own-check-vt-*` on shard_r12_eco and top_r06_route |
| scan | every flop on a chain | partition: 2 chains, 5,471 flops; top: 16 core chains, each the shard chain, a lockup latch and 369 top flops, and a ref_clk chain of 118; shift simulation passes through every chain: 17 chains, 49,790 flops, 256 bits compared in each (top_r06's chains, 40 min of Icarus) | check_floorplan, `scan-sim-shard`, `scan-sim-top` |
| four-state simulation after reset | no unknown control output | passes: 1,336 core_clk and 130 ref_clk samples | `own-check-reset-sim`, commit 238fcd8 |
| clock skew, own check | 30 ps (the setup uncertainty; the requirements give no figure) | partition 134.2 ps SS / 106.5 ps FF; top 112.9 ps SS / 93.6 ps FF; west shards' registers 62 to 68 ps after the top's mean at SS, east shards' 22 to 23 ps | own checks on shard_r12_eco and top_r06_route, extracted |
| shard port budgets at each placement | outside 480 ps for lookup inputs, 590 ps for other inputs, 690 ps for outputs, 6.0 ns in shift mode (specification, "Port budgets") | func: 2 of 16 over, the lookup inputs of shards 6 and 7 (535.6 and 539.5 ps of 480); worst output 659.1 of 690 ps; shift: 0 of 16 over (worst 5,355.8 of 6,000 ps) | `own-check-budgets-*` on top_r06_route, extracted (build/budget_probe) |
| flat timing, both levels, both modes | met | func SS: setup -29.6 ps (TNS -117.3), hold -19.9 ps; func FF: setup +113.0, hold -15.1 ps; shift SS: hold -3.4 ps; shift FF: hold -19.1 ps (setup +838.1 / +917.0) | `own-check-flat-*` on top_r06_route and shard_r12_eco |
| sensor keep-out | no cell, no signal shape below M7 | 0 cells inside it, no sensor pin below M7, 0 shapes below M7 over it on 37,097 routed nets | `own-check-top-floorplan` on top_r06_route |
| top static IR drop | 1.5%, sensor rail included | VDD 5.98% (41.9 mV), VSS 7.04% (49.3 mV), both worst at the shards' centres; VDD_SNS passes. With the ECO grid on top_r06's routing (not a sign-off layout): VDD 0.74%, VSS 1.23% (at the sensor), VDD_SNS 0.76%, all passing | top_r06_route, sign-off; the ECO grid, `signoff run --only ir` (top_r07_eco) |
| top DRC, LVS, sign-off | clean | LVS passes (metal traced; shards traced to their pins), routing 6 of 6; DRC not finished (the run was stopped after 67 minutes, in its DRC, with 295 of the deck's 673 windows done, to land within the session); no verdict | top_r06_route, `signoff run signoff/upp_top.toml -j 11 --record` |

## Use

The test command is `make ci`, which `.ci/run` calls on a clean checkout.
It runs the sign-off command's lock, design, bench and mutant checks for both
levels, the partition's flow through global placement, the sign-off early
checks of both levels, the floorplan check with its planted faults, the
four-state simulation after reset, and the scan shift simulation of the
partition's chains.

| target | what it does |
|---|---|
| `make ci` | the landing test above |
| `make upp_shard-place`, `make upp_top-place` | flow of one level up to a stage (also `-synth`, `-floorplan`, `-cts`, `-route`, `-final`) |
| `make upp_shard-abstract` | the partition's LEF and Liberty for each corner, each in a session of its own |
| `make model` | the Murphi models (outside CI; about 5 minutes) |
| `make -f tests/formal/formal.mk formal-counters` | the k-induction proof of the 64-bit counter snapshot, and `formal-counters-bad` shows it failing on two mutants |
| `make -f tests/formal/formal.mk formal-survivors` | the pdr proofs that the three surviving mutants change no output, and `formal-survivors-bad` shows each property failing when weakened |
| `make upp_shard-eco` | the ECO on the routed partition (`flow/upp_shard/eco.tcl`): clock leaves whose register pins see a slow edge are split onto copies of their buffer, sinks grouped within 20 um, changed nets routed again, final report and GDS as the variant `eco`, the partition's sign-off layout (shard_r12_eco; `-D layout=base` judges the flow's own) |
| `make upp_shard-abstract-eco` | the ECO's LEF and Liberty for each corner, which time the top at sign-off and in the own checks |
| `make ABSTRACT_SOURCE=6_final upp_top-eco` | the ECO on the routed top (`flow/upp_top/eco.tcl`): slack and clock arrivals from one session for each mode and corner, and from flat timing of both levels (`upp_top-eco-endpoints`), hold and setup edits, buffers upsized on flat setup paths into the shards, clock leaves split, a port register moved, the grid above M7 rebuilt; then, in a session of its own (`flow/upp_top/eco_route.tcl`), every signal wire routed again from the global route's guides; final report and GDS as the variant `eco`, on which `upp_top-eco-vt` builds |
| `make upp_shard-abstract-signoff` | the partition's views for the top's sign-off: the ECO's views with each input's setup and hold constraints raised by what the on-chip derates cost it inside the partition (`tools/view_margins.tcl`; `write_timing_model` leaves the derates out) |
| `make ABSTRACT_SOURCE=6_final upp_top-eco-vt` | the top's last ECO, on the ECO's routed layout, with no new wiring (`flow/upp_top/eco_vt.tcl`): top cells on setup paths into the shards that flat timing of both levels finds near a miss take their SLVT twins; final report and GDS as the variant `eco_vt`, the top's sign-off layout |
| `make upp_top-picture` | a picture of the top's sign-off layout with its bump pins |
| `make own-checks`, `make own-checks-fails` | the project's own checks beside the sign-off command (SLVT share, utilization, channels, pin edges, sensor keep-out, clock skew and insertion, the partition's budgets at each of its eight places, four-state simulation, flat timing), and each on a planted fault |
| `make scan-sim-shard`, `make scan-sim-top`, `make scan-sim-fails` | shift simulation through every scan chain in Icarus, and a cut link that it must refuse |
| `make signoff` | every level to GDS, the full sign-off run of both levels and the own checks (hours) |

Stage databases stay under `build/`, and a stage is redone only when the
content of its inputs changes. Make `build/` a link to a folder under
`/var/cache` by hand to keep them between checkouts.

Tools that the project needs: the machine's `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts), OpenROAD-flow-scripts with its asap7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5,
SymbiYosys with Z3, Icarus Verilog, and Rumur (Debian package `rumur`) for
`make model`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), partition ports, hash and slot word (`partition.rst`), shard pipeline and engine rules (`engine.rst`), design review (`design_review.rst`) |
| `rtl/` | `common/` package and wrappers, `shard/` the partition, `top/` the top level and the sensor stub |
| `tb/` | testbench, reference model, and simulation models of the SRAM, the clock gate cell and the sensor |
| `model/` | Murphi models of the event link, the dispatch credits and the shard engine |
| `flow/` | flow settings and hooks by level, constraints by mode |
| `views/` | the sensor's LEF and Liberty, written from its data sheet |
| `signoff/` | sign-off configurations, the locked limits, the pending list |
| `tests/` | formal proof, planted-fault generators of the own checks, model counterexamples |
| `tools/` | the hash row generator, the own checks, the scan shift simulation, report and picture scripts |
| `runs/` | run table, run records and layout pictures |

## Open items

The rows of `signoff/pending` and these:

- Capacity misses the requirement. The fill run rejects its first insert at
  15,682 random keys (seed 1) against the required 16,384. No design change
  within 64 SRAMs of 256 words adds slots.
- The top's event port inputs miss both setup (-8.4 ps at SS) and hold
  (-20.0 ps at FF) into their first registers, in sign-off and in flat
  timing: the input window that the constraints give, against a shard
  register's clock, is narrower than the spread of the capture clock across
  corners. Not diagnosed further.
- Flat timing of both levels misses setup by 29.6 ps at SS: from the
  dispatch's east lane registers, clocked at 754 ps behind their clock
  gate's subtree (the trunk aims at 710.5 ps), over 378 ps of buffered wire
  (two of its four buffers are BUFx2 and BUFx3 at 110 ps each) into the
  lookup inputs of shards 6 and 7. The top's sign-off does not see it,
  because the shard's timing views carry no on-chip variation:
  `write_timing_model` wrote the same setup and hold values for
  `lkp_data[18]` with the constraints' 5% derates, with the clock's late
  derate set to its early one, and with no derates at all (13.7 ps setup),
  while the derated path inside the shard needs about 44 ps. The views are
  about 30 ps optimistic on such paths, so flat timing is the check that
  counts for them. Neither the views nor the path is fixed.
- The top's clock-pin slew (128.2 ps at TT on 52 pins) is the partition's
  old fault at the top: leaves with far sinks. The top's ECO splits those
  leaves (no pin over 60 ps in its estimate before routing, top_r07_eco), but
  has no routed layout yet.
- The top's trunk balances its delay chains against the top's registers,
  not its west branch against its east one: the west shards' clock pins
  arrive 40 ps after the east ones' at SS, so their registers stand 62 to
  68 ps after the top's mean.
- The shard's port budgets were split again from the routed placements
  (specification, "Port budgets"). The flow still builds the shard with the
  first budgets, 350 ps each way, and only sign-off applies the new ones
  (`flow/upp_shard/upp_shard_budgets.sdc`). The lookup inputs of shards 6
  and 7 miss their 480 ps at top_r06_route (535.6 and 539.5 ps).
- The top's static drop is 5.98% on VDD and 7.04% on VSS against 1.5% on
  top_r06_route. The cause is diagnosed (runs/top_r07_eco.rst: each shard's
  current enters the top grid at the shard's centre, far from the M8 and M9
  straps), and the ECO's grid passes on top_r06's routing, but no routed
  layout with that grid exists.
- The ECO's detailed route with the untouched wires kept stopped three times
  on a pin without an access point (DRT-1231, runs/top_r08_eco.rst), each
  time on a scan flop pin that has an M2 shape, and a second router call in
  the same session counted every violation twice. The cause inside the
  router is not known. The ECO now removes every signal wire and routes the
  top again from the global route's guides; that route has not run.
- The ECO's data repairs did not run on the routed database: in one session
  the resizer refuses nets made in the database (EST-0104), and a global
  route built from the existing wires fails in a second (RSZ-0074). The
  partition's sign-off needed none.
- The stage stamps of both levels were written again once, without running
  the stages, when the GDS variables left the fingerprints of the stages
  before the final one (runs/top_r06_route); the netlist of the top's
  synthesis, run again by mistake, matched the placed one instance by
  instance.
- The own clock check holds skew to 30 ps, the setup uncertainty, since the
  requirements give no figure; the partition's tree has 134.2 ps at SS and
  the top's 112.9 ps (extracted, shard_r12_eco and top_r06_route).
- The partition's abstract carries M6 only as supply pins: the global router
  takes a macro's obstruction as blocking the layer above too (runs/top_r02),
  so the top blocks M6 over each shard itself.
- The sensor's maximum conversion time (128 `ref_clk` cycles) is assumed,
  because its data sheet gives none. The hold-off after a `ref_clk` reset
  rests on it.
- Surviving mutants: the top's control mutants 94 (bit 5 of the engine's
  move count stuck at 1 on a delete's write) and 98 (bit 1 of the engine's
  read mask stuck at 1 in its write state), and the partition's control
  mutant 91 (an ingress queue entry rewritten while nothing arrives). No
  test can catch them, since each changes state that the design overwrites
  before reading it. `make -f tests/formal/formal.mk formal-survivors`
  proves this with abc pdr (specification, "Surviving mutants"): 94 and 98
  on the engine with free inputs, 91 only under the top's credit rules. For
  98 the step from the engine to the top's ports is reasoned, not proved.
  The sign-off command still counts all three as survivors.
- The scan stitch at the top is repeated in part from the partition's
  (`chain_tail` in both scripts).
- The cell counts differ from the plan: the partition has 23,936 cells at
  synthesis against 24,000 planned, the top 36,606 routed (top_r06_route)
  against 16,000.
