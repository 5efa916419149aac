# Tamandua-UPP

Tamandua-UPP is the user-plane session lookup block of a 5G core probe chip.
It takes two streams of parsed GTP-U headers, looks each key up in a sharded
two-choice cuckoo table of 16,384 slots, and returns one result per header in
arrival order, at two lookups per cycle while it absorbs one control event
every 16 cycles. It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V,
100 C) as a top level, `upp_top`, with eight copies of one hardened partition,
`upp_shard`, 64 SRAMs and a thermal and voltage sensor macro.

![Routed partition (shard_r10): SRAMs in grey along the north edge, the logic band's wiring below](runs/shard_r10_route.png)

The design is not signed off. The RTL is frozen (commit 709fecc; one later
change for a failing test, commit 238fcd8). The partition's sign-off layout,
shard_r10 (`runs/shard_r10_route.rst`), passes 24 of sign-off's checks
(setup +16.2 ps, hold +4.5 ps, transition, port skew, rtl, DRC, LVS, IR
0.22%, power 67.8 mW) and stays open on one: clock-pin slew at TT (207.1 ps
on 66 pins against 60). The ECO that splits those clock leaves
(shard_r11_eco) meets the slew but moves port registers (65.0 ps against 50)
and misses hold by 7.1 ps, so it is not used. The top
(`runs/top_r05_route.rst`) is placed, through its clock trunk and its global
routing without overflow; its detailed routing was stopped in its second pass
(21,271 violations after the first), so the top has no GDS, no full sign-off
run and no flat timing.

## Targets and measured results

Each figure names the run that gave it. The partition's layout figures are
from shard_r10 on the frozen RTL (commit 9d00383 for the partition, which
the later top-only changes do not touch), the top's from top_r05_route on
commit 709fecc's RTL. Bench figures are from `signoff run ... --only bench`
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
| mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 of 30 / 18 of 20; partition 30 of 30 / 19 of 20 | signoff mutants, CI trial on commit 155a1df |
| RTL coverage, lines and branches | 90% | partition 99.3% / 98.6% (shard_r10 sign-off); top 99.7% / 98.9% (before the freeze, build/so_top_rtl2) | signoff coverage |
| partition cells | about 24,000 (ceiling 48,000) | 23,936 at synthesis, 27,497 routed | shard_r10_route |
| top cells | about 16,000 (ceiling 32,000) | 36,203 after the tree (its reorder buffers take most), shards and SRAMs as macros | top_r05_route |
| partition outline, utilization | 56% | 196.56 x 140.40 um; 56% placed, 57.3% routed | shard_r10_route, sign-off |
| top outline | about 2:1 | 817.56 x 403.38 um (2.03:1), channels 9.70 to 9.74 um | top_r05_route, `own-check-top-floorplan` |
| partition setup / hold WNS, func | 0 | SS +16.2 / +10.7 ps; TT +255.1 / +13.7 ps; FF +379.1 / +4.5 ps; TNS 0; extracted | shard_r10_route, sign-off |
| partition setup / hold WNS, shift | 0 | SS +5,498.6 / +10.7 ps; FF +5,729.1 / +4.5 ps | shard_r10_route, sign-off |
| partition transition, capacitance | cells' limits | 0 over | shard_r10_route, sign-off |
| partition routing, DRC, LVS | clean | router 0 violations, wire 324,953 um; DRC 0 on 60 of 300 windows (ASAP7 has no antenna rules); LVS passes (metal traced to pins, no device extraction in ASAP7) | shard_r10_route, sign-off |
| partition static IR drop | 0.5% | 0.22% (1.5 mV), VDD and VSS, at the workload's power | shard_r10_route, sign-off |
| partition power | none given | 67.8 mW at TT, workload (SRAMs 63.6 mW as stated for IR) | shard_r10_route, sign-off |
| partition clocks | clock-pin slew 60 ps at TT, port-register skew 50 ps | slew 207.1 ps on 66 pins (open); port skew 42.0 ps; the ECO meets the slew and misses port skew (65.0 ps) and hold (-7.1 ps) | shard_r10_route, shard_r11_eco |
| top setup / hold WNS at SS, after the clock tree | 0 | 0.0 / +12.0 ps after repair (from -103.2 ps, the merge output registers) | top_r05_route |
| top global routing overflow | 0 | 0, 965,845 um; repair left -27.3 ps at SS (a scan output) | top_r05_route |
| top detailed routing | 0 violations | 21,271 after the first pass; stopped in the second | top_r05_route |
| SLVT share | at most 35% | partition 6.1% routed; top 11.3% after the tree | `own-check-vt-*` on shard_r10 and top_r05 |
| scan | every flop on a chain | partition: 2 chains, 5,471 flops; top: 16 core chains, each the shard chain, a lockup latch and 369 top flops, and a ref_clk chain of 118; shift simulation passes through every chain (on top_r03's chains) | check_floorplan, `scan-sim-shard`, `scan-sim-top` |
| four-state simulation after reset | no unknown control output | passes: 1,336 core_clk and 130 ref_clk samples | `own-check-reset-sim`, commit 238fcd8 |
| clock skew, own check | 30 ps (the setup uncertainty; the requirements give no figure) | partition 135.5 ps SS / 107.1 ps FF; top 120.6 ps SS / 99.4 ps FF (placement parasitics); shards' registers 50 to 55 ps after the top's at SS | `own-checks` on shard_r10 and top_r05 |
| shard port budgets at each placement | 350 ps | 11 of 16 port groups over (worst 690.4 ps) on top_r05's tree with placement parasitics | `own-check-budgets-func` |
| flat timing, both levels, both modes | met | not run (the top is not routed) | |
| sensor keep-out | no cell, no signal shape below M7 | 0 cells inside it, no sensor pin below M7; wires not checked (not routed) | `own-check-top-floorplan` on top_r05 |
| top static IR drop | 1.5%, sensor rail included | not run on a layout (estimate VSS 1.94% at top_r01's placement) | top_r01_place |
| top DRC, LVS, sign-off | clean | not run; early sign-off checks pass (lock, placement, exceptions, constrained, sdc) | top_r05_route |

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
| `make upp_shard-eco` | the ECO on the routed partition (`flow/upp_shard/eco.tcl`): slow clock leaves split into groups within 20 um, changed nets routed again, final report and GDS as the variant `eco` (shard_r11_eco: slew met, port skew and hold missed; not the sign-off layout, judged with `-D layout=eco`) |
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
- The partition's clock-pin slew (207.1 ps at TT on 66 pins against 60,
  shard_r10). The tree builder groups a gate's registers by the gate and
  gives some leaves a sink far from their buffer (the write word's registers
  feed all eight SRAMs). Routing clock nets on M4 to M6 did not mend it. The
  ECO (shard_r11_eco) meets the slew but also split three branch nets,
  which put 24 port registers 65.0 ps after the mean (limit 50) and the write
  word's capture one stage late (hold -7.1 ps at FF on 50 endpoints). Next:
  split only leaves whose sinks are all registers, with hold repair on the
  paths into moved sinks (about 90 minutes of detailed routing a round).
- The ECO's data repairs did not run on the routed database: in one session
  the resizer refuses nets made in the database (EST-0104), and a global
  route built from the existing wires fails in a second (RSZ-0074).
- The top is not routed. Its detailed routing left 21,271 violations after
  the first pass (the partition: 13,567) and took about 75 minutes a pass
  on a shared machine; it was stopped in the second pass. Where the
  violations lie was not read. The top's GDS, IR drop, DRC, LVS, full
  sign-off run and the flat timing of both levels are not done.
- The top's trunk was balanced to shard_r08's view (371.4 ps insertion);
  the own check reads shard_r10's tree at 396.4 ps, so the shards' registers
  stand 50 to 55 ps after the top's at SS (window 30 ps), and 11 of the
  shard's 16 port budgets at their placements are over 350 ps on placement
  parasitics. The next top run should take shard_r10's views.
- The top's global-route repair leaves -27.3 ps at SS on scan output ports
  in functional mode: a chain's share of top flops lies at the west end of
  the spine, its port above its column.
- The own clock check holds skew to 30 ps, the setup uncertainty, since the
  requirements give no figure; the partition's tree has 135.5 ps at SS and
  the top's 120.6 ps.
- The partition's abstract carries M6 only as supply pins: the global router
  takes a macro's obstruction as blocking the layer above too (runs/top_r02),
  so the top blocks M6 over each shard itself.
- The sensor's maximum conversion time (128 `ref_clk` cycles) is assumed,
  because its data sheet gives none. The hold-off after a `ref_clk` reset
  rests on it.
- Surviving mutants (CI trial on commit 155a1df): the top's control mutants
  94 (bit 5 of the engine's move count stuck at 1 on a delete's write) and
  98 (a re-read mask bit in the engine, equivalent: the extra bucket image
  it reads is reloaded before any use), and the partition's control mutant
  91 (an ingress queue entry rewritten while the queue is full and nothing
  arrives), which the top's bench cannot reach because the top sends no
  lookup before every shard reports `clear_done`. Mutant 94 has no test. By
  reading `shard_engine.sv` (not proved): the move count is read only when
  planning a later move of a walk (`plan_park` for `KIND_MOVE`), and every
  walk, a parked entry's retry included, starts with an evaluation in the
  search or retry phase that clears the count, so the bit that the mutant
  sets after a delete's write is cleared before it is read.
- The scan stitch at the top is repeated in part from the partition's
  (`chain_tail` in both scripts).
- The cell counts differ from the plan: the partition has 23,936 cells at
  synthesis against 24,000 planned, the top 36,203 after its tree against
  16,000.
