# Tamandua-UPP

Tamandua-UPP is the user-plane session lookup block of a 5G core probe chip.
It takes two streams of parsed GTP-U headers, looks each key up in a sharded
two-choice cuckoo table of 16,384 slots, and returns one result per header in
arrival order, at two lookups per cycle while it absorbs one control event
every 16 cycles. It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V,
100 C) as a top level, `upp_top`, with eight copies of one hardened partition,
`upp_shard`, 64 SRAMs and a thermal and voltage sensor macro.

![Placed partition: SRAMs in grey along the north edge, cells coloured by threshold voltage](runs/shard_r05_place.png)

The placed top is in `runs/top_r01_place.png`.

The design is not signed off. This commit carries the specification, the
Murphi models, the full RTL, the testbench, the constraints and the flow
through placement of the partition and the top. Routing, GDS and the
sign-off runs of the layout are open (see "Open items").

## Targets and measured results

Each figure names the run that gave it, on the RTL as committed here. The RTL
is not frozen yet. Bench figures are from `signoff run signoff/upp_top.toml --only
bench,coverage,mutants` (its bench step), layout figures from the run records
in `runs/`. Figures on SRAM paths rest on the typical-only SRAM view scaled by
the constraints' derates and are estimates.

| target (requirement) | limit | measured | run |
|---|---|---|---|
| sustained lookups per cycle | at least 2.0 | 2.0000 | bench, workload |
| event interval, cycles | at most 16 | 16.000 | bench, workload |
| dispatch stall cycles in the workload | none planned | 0 | bench, workload |
| latency, header to result, cycles | at most 13 | 10 | bench, latency |
| capacity, keys | 16,384 | 15,611 at the first rejected insert (16,384 slots and 128 stash entries) | bench, fill, seed 1 |
| present key always found, no duplicates | always | no miss in twelve runs; Murphi shard model passes (122,942 and 2,238,441 states) | bench; `make model` |
| event and dispatch credits | no loss, no deadlock | Murphi event_link 1,675,256 and dispatch 2,921,323 states pass | `make model` |
| 64-bit counter read through the 32-bit port | one value | proved by k-induction, depth 2, smtbmc z3 | `formal-counters` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 16 of 20 (top); partition passes | signoff mutants |
| RTL coverage, lines and branches | 90% | passes | signoff coverage |
| partition cells | about 24,000 (ceiling 48,000) | 24,116 at synthesis (STASH_DEPTH 16) | shard_r05_outline |
| top cells | about 16,000 (ceiling 32,000) | 29,599 at synthesis, shards and SRAMs as macros | top flow, synthesis |
| partition utilization | 56% | 56.0% placed, 57.6% after the clock tree | shard_r05_outline |
| partition setup WNS at SS | 0 at sign-off; -50 ps at placement | +67.8 ps placed (ideal clocks), +12.3 ps after the tree, +0.5 ps at global route, overflow 0 | shard_r05_outline, shard_r06_route |
| partition hold WNS at FF | 0 | +6.0 ps at global route | shard_r06_route |
| top setup WNS / TNS at SS, placed | -50 ps at placement | -134.0 ps / -289.6 ps on the scan inputs (no repair yet); worst functional path -5.5 ps (`evt_valid` into the event FIFO count) | top_r01_place |
| SLVT share | at most 35% | 7.6% (partition, placed) | shard_r05_outline |
| scan | every flop on a chain | partition: 2 chains, 5,471 of 5,471 scan flops | check_floorplan in CI |
| flat timing, both levels, both modes | met | not run | |
| sensor interface timing | met | in the top's constraints; not yet timed on a layout | |
| sensor keep-out, routing below M7 | no cell, no shape | blockages placed; not checked on a routed layout | |
| static IR drop | 0.5% partition, 1.5% top, sensor rail included | partition estimate 2.73% of VDD with the committed 5.4 um straps, 0.55% with 1.35 um (OpenROAD analyze_power_grid, 0.2 activity); top not run | shard_r07_grid |
| DRC, LVS, antennas | clean | not run | |


## Use

The test command is `make ci`, which `.ci/run` calls on a clean checkout.
It runs the sign-off command's lock, design, bench and mutant checks for both
levels, the partition's flow through global placement, the sign-off early
checks of both levels, and the floorplan check with its planted faults.

| target | what it does |
|---|---|
| `make ci` | the landing test above |
| `make upp_shard-place`, `make upp_top-place` | flow of one level up to a stage (also `-synth`, `-floorplan`, `-cts`, `-route`, `-final`) |
| `make upp_shard-abstract` | the partition's LEF and Liberty for each corner, each in a session of its own |
| `make model` | the Murphi models (outside CI; about 5 minutes) |
| `make -f tests/formal/formal.mk formal-counters` | the k-induction proof of the 64-bit counter snapshot, and `formal-counters-bad` shows it failing on two mutants |
| `make signoff` | every level to GDS and the full sign-off run (hours) |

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
| `tests/` | formal proof, cases of the floorplan check, model counterexamples |
| `tools/` | the hash row generator, the floorplan check, report and picture scripts |
| `runs/` | run table, run records and layout pictures |

## Open items

The rows of `signoff/pending` and these:

- Capacity misses the requirement. The fill run rejects its first insert at
  15,611 random keys (seed 1; seeds 2, 3 and 5 give 14,979, 15,452 and
  15,531) against the required 16,384. No design change within 64 SRAMs of
  256 words adds slots.
- The top misses its placement target on the scan inputs (-134 ps, about
  600 um to the shards' scan pins, before repair), and its global routing
  overflows by 1,577 at the north-edge pins, because the router gives M5 to
  M7 over the partitions a third of their capacity. Its scan chains are not
  stitched and its clock trunk is not built (top_r01_place).
- The partition's detailed routing was still converging when this landed
  (3,584 violations at 90% of its second pass, shard_r06_route). GDS, the
  partition's abstract from a routed database, the top's
  clock trunk, flat timing, IR drop, DRC, LVS and the full sign-off run of
  both levels are not done. The own checks that the plan lists beside the
  sign-off command (scan shift simulation, four-state simulation after reset,
  flat timing, keep-out, channel widths, clock skew, shard budgets against
  each placement) are not written yet, except the floorplan check of the
  partition.
- The sensor's maximum conversion time (128 `ref_clk` cycles) is assumed,
  because its data sheet gives none. The hold-off after a `ref_clk` reset
  rests on it.
- Surviving mutants that the bars allow: in the top, a dispatch conflict
  stuck at 0 (both streams then wait together instead of taking turns, which
  the specification does not forbid); in the partition's engine, a move
  counter bit and a re-read mask bit that are taken to be equivalent, and two
  steps of the round-robin retry search that the engine run reaches at only
  4 to 6 of 16 distances.
- The cell counts differ from the plan: the partition has 24,116 cells at
  synthesis against 24,000 planned, the top 29,599 (its reorder buffers take
  most of it) against 16,000, about 222,000 in all with 64 SRAMs.
- CI took 23 minutes in a clean-clone trial on this machine, over its aim of
  20, mostly in the mutant checks of both levels.

