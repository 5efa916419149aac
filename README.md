# Tamandua-UPP

Tamandua-UPP is the user-plane session lookup block of a 5G core probe chip.
It takes two streams of parsed GTP-U headers, looks each key up in a sharded
two-choice cuckoo table of 16,384 slots, and returns one result per header in
arrival order, at two lookups per cycle while it absorbs one control event
every 16 cycles. It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V,
100 C) as a top level, `upp_top`, with eight copies of one hardened partition,
`upp_shard`, 64 SRAMs and a thermal and voltage sensor macro.

![Routed partition: SRAMs in grey along the north edge, the logic band's wiring below](runs/shard_r08_route.png)

The design is not signed off. The partition is routed to GDS and has had
its first full sign-off run (`runs/shard_r08_route.rst`): routing, DRC,
LVS, IR drop, power, equivalence, gate-level simulation, coverage and
mutants pass; setup (-4.8 ps), hold (-3.3 ps), clock slew, one port
register's skew, 58 transition misses and the comparison of the final
netlist with the RTL are open. The top is placed with its scan chains
stitched and its planned clock trunk built (`runs/top_r03_cts.rst`), but
misses setup by 154.7 ps after the tree and is not routed; the port inputs
that drove clock gate enables in those paths now enable their registers as
data, which no layout run has seen yet. The RTL is not frozen.

## Targets and measured results

Each figure names the run that gave it. The partition's figures are on its
RTL as committed here, unchanged since commit 559be68. The top's layout
figures (top_r02_place, top_r03_cts) are on the top RTL of commit fad2106,
before the data-enable change of commit d0ba14d; the bench, coverage and
mutant figures are on commit d0ba14d. The RTL is not frozen yet. Bench figures are from `signoff run signoff/upp_top.toml --only
bench,coverage,mutants` (its bench step), layout figures from the run records
in `runs/`. Figures on SRAM paths rest on the typical-only SRAM view scaled by
the constraints' derates and are estimates.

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
| mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 of 30 / 19 of 20; partition 30 of 30 / 19 of 20 | signoff mutants (build/so_top_rtl2, shard_r08) |
| RTL coverage, lines and branches | 90% | top 99.7% / 98.9%, partition 99.3% / 98.6% | signoff coverage |
| partition cells | about 24,000 (ceiling 48,000) | 24,108 at synthesis | shard_r08_route |
| top cells | about 16,000 (ceiling 32,000) | 32,316 placed, shards and SRAMs as macros | top_r03_cts |
| partition utilization | 56% | 56.0% placed, 57.5% routed | shard_r08_route |
| partition setup / hold WNS | 0 | -4.8 ps at SS (1 endpoint) / -3.3 ps at FF (10 endpoints), extracted | shard_r08_route, sign-off |
| partition routing, DRC, LVS | clean | router 0 violations; DRC passes on 60 of 300 windows; LVS passes (metal traced to pins, no device extraction in ASAP7) | shard_r08_route, sign-off |
| partition static IR drop | 0.5% | 0.17% (1.2 mV) at the workload's power, 67.9 mW | shard_r08_route, sign-off |
| partition clocks | sign-off's clock-pin slew (60 ps at TT) and port-register skew (50 ps) | 154.9 ps on 46 pins; 56.6 ps on one register; skew across the registers 189 ps | shard_r08_route, sign-off |
| top setup WNS at SS, placed | -50 ps at placement | -10.7 ps with the scan chains stitched (+68.9 ps before the stitch) | top_r03_cts, top_r02_place |
| top setup WNS at SS, after the clock tree | 0 | -154.7 ps / -802.7 ps TNS (18 endpoints: scan links, port inputs at clock gate enables, one cross-column path) | top_r03_cts |
| top global routing overflow | 0 | 0 on the placement (top_r02) and after the tree with 50 extra iterations; the repair's incremental route then stopped (GRT-0232) | top_r02_place, top_r03_cts |
| SLVT share | at most 35% | partition 7.6% placed; top 11.1% placed | shard_r08_route, top_r03_cts |
| scan | every flop on a chain | partition: 2 chains, 5,471 flops; top: 16 core chains of 3,096 or 3,097 flops with a lockup latch each and a ref_clk chain of 118; shift simulation passes through every chain | check_floorplan, `scan-sim-shard`, `scan-sim-top` |
| four-state simulation after reset | no unknown control output | passes: 1,336 core_clk and 130 ref_clk samples | `own-check-reset-sim` |
| clock skew, own check | 30 ps (the setup uncertainty; the requirements give no figure) | partition 180.7 ps at SS after the tree; top 107.3 ps (trunk, placement parasitics) | `own-checks`, top_r03_cts |
| flat timing, both levels, both modes | met | not run on routed databases (the top is not routed) | |
| sensor keep-out | no cell, no signal shape below M7 | 0 cells placed inside it; wires not checked (not routed) | `own-check-top-floorplan` on top_r02's placement |
| top static IR drop | 1.5%, sensor rail included | estimate VSS 1.94% at placement (top_r01); not run on a layout | top_r01_place |
| top DRC, LVS | clean | not run | |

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
| `make upp_shard-eco` | the ECO on the routed partition (`flow/upp_shard/eco.tcl`): clock leaves split for slew, transition, setup and hold repair, changed nets routed again, final report and GDS as the variant `eco`; its first run made timing worse (shard_r09_eco) and is not signed off |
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
- The partition's sign-off run fails on setup (-4.8 ps, the stash compare
  in one cycle), hold (-3.3 ps, 10 endpoints), clock-pin slew at TT (gated
  leaves of 12 to 21 spread sinks on one BUFx8), one port register's skew,
  58 transition misses, and the comparison of the final netlist with the RTL
  (28 registers of `u_lookup.select_slot_payload[1]` differ; cause not
  found, while equivalence with the synthesized netlist and gate-level
  simulation pass). The ECO stage (`make upp_shard-eco`, shard_r09_eco)
  took the clock-pin slew misses from 46 pins to 8 and routed clean, but its
  data repairs rested on parasitics that did not hold after routing: setup
  fell to -402.9 ps and hold to -43.5 ps, so the sign-off configuration stays
  on shard_r08's layout and the ECO needs another round.
- The top misses setup after its clock tree by 154.7 ps (top_r03_cts): long
  scan links from a lockup latch to the far end of the spine (the stitch's
  share order), port inputs at clock gate enables (changed in the RTL since,
  not yet run through the layout), and cross-column paths that share only
  the trunk's root. Its global routing needs 50 extra iterations because the
  132 event-link pins stand over shard 2 at a 0.256 um pitch, and the
  incremental route after the repair stopped on that congestion. The top is
  not routed, so its GDS, IR drop, DRC, LVS, full sign-off run and the flat
  timing of both levels are not done.
- The own clock check holds skew to 30 ps, the setup uncertainty, since the
  requirements give no figure; the partition's tree has 181 ps and the top's
  107 ps.
- The partition's abstract carries M6 only as supply pins: the global router
  takes a macro's obstruction as blocking the layer above too (runs/top_r02),
  so the top blocks M6 over each shard itself.
- The sensor's maximum conversion time (128 `ref_clk` cycles) is assumed,
  because its data sheet gives none. The hold-off after a `ref_clk` reset
  rests on it.
- Surviving mutants: the top's control mutant 98 (a re-read mask bit in the
  engine, equivalent: the extra bucket image it reads is reloaded before any
  use) and the partition's control mutant 91 (an ingress queue entry
  rewritten while the queue is full and nothing arrives), which the top's
  bench cannot reach because the top sends no lookup before every shard
  reports `clear_done`; a bench at the partition's own ports would.
- The scan stitch at the top is repeated in part from the partition's
  (`chain_tail` in both scripts); the partition's script is held unchanged
  while its routed database stands on it.
- The cell counts differ from the plan: the partition has 24,108 cells at
  synthesis against 24,000 planned, the top 32,316 placed (its reorder
  buffers take most of it) against 16,000, about 225,000 in all with 64
  SRAMs.
