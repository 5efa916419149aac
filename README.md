# Tamandua-UPP

Tamandua-UPP is the user-plane session lookup block of a 5G core probe chip.
It takes two streams of parsed GTP-U headers, looks each key up in a sharded
two-choice cuckoo table of 16,384 slots, and returns one result per header in
arrival order, at two lookups per cycle while it absorbs one control event
every 16 cycles. It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V,
100 C) as a top level, `upp_top`, with eight copies of one hardened partition,
`upp_shard`, 64 SRAMs and a thermal and voltage sensor macro.

![Routed partition (shard_r10, the layout under shard_r12_eco): SRAMs in grey along the north edge, the logic band's wiring below](runs/shard_r10_route.png)

![The top's sign-off layout (top_r13_close): the spine's and channels' wiring, the sensor at the centre and the bump pads in grey; the eight shard copies are left blank](runs/top_r13_close.png)

Both levels are signed off: the partition and the top each give SIGNOFF
PASS in their complete sign-off runs. The RTL is frozen (commit 709fecc; one later
change for a failing test, commit 238fcd8). The partition is signed off:
shard_r12_eco (`runs/shard_r12_eco.rst`), an ECO on shard_r10's routed layout
that splits six slow clock leaves onto copies of their buffers, gives
SIGNOFF PASS (setup +12.7 ps, hold +9.7 ps, clock-pin slew 48.9 ps, port
skew 41.8 ps, DRC, LVS, IR 0.22%, power 67.8 mW), and again as
shard_r13_budgets with the port budgets split from the routed placements
(`runs/shard_r13_budgets.rst`: SIGNOFF PASS, output setup +17.5 ps at SS).

The top's sign-off layout is top_r13_close (`runs/top_r13_close.rst`,
variant `eco_close`), built in five ECO steps on top_r06_route's routed
database:

1. `make upp_top-eco`: hold buffers, upsized repeaters, split clock leaves,
   a moved port register and a new grid above M7, then every signal wire
   routed again, 0 router violations (runs/top_r09_eco.rst);
2. `make upp_top-eco-vt`: 57 cells on paths into the shards take their SLVT
   twins;
3. `make upp_top-eco-swap`: a merge output register and five register-port
   output buffers take SLVT twins (top_r10_swap, whose sign-off run was
   SIGNOFF OPEN on 15 port-net pins over the 320 ps slew limit);
4. `make upp_top-eco-port`: those 41 slow port nets rewired on M7 and M6 with
   every other wire kept, and 17 delay buffers for the inputs that the faster
   edges speed up (top_r12_port: no slow edge left, but three event inputs
   whose coupling the new M7 runs changed missed setup at SS by 5.3 ps and
   hold at FF by 5.6 ps, 7.7 ps in shift mode in the top-alone session);
5. `make upp_top-eco-close`: the first buffer after `evt_data[107]`'s port
   takes its SLVT twin, and `evt_data[97]` and `[122]` get two delay buffers
   each, routed with every other wire kept (4 / 1 / 1 / 0 router violations,
   54 min).

The fourth step rests on eco_rewire (`make upp_top-eco-rewire`,
top_r11_rewire), a route of every wire whose layout is not used but whose
slack sized eco_port's delay buffers. The top's complete sign-off run on
top_r13_close (`signoff run signoff/upp_top.toml -j 12 --record`, commit
e1cc51a, build/so_top_r13_close, 1 h 41 min) ends `SIGNOFF PASS upp_top:
29 passed; not applicable: frozen, antenna, rebuilt, faults, record`.
Setup and hold pass in both modes at every corner (func setup SS 0.0 ps at
a latch, the worst register +9.0 ps; hold +7.1 ps at FF), slew is met (worst
310.0 ps at SS against 320), and DRC (0 markers judged on 673 of 3,362
windows), LVS, routing (0 violations, 0 opens, 0 shorts on 37,291 nets), IR
(VDD 0.74%, VSS 1.23%, VDD_SNS 0.76% against 1.5%), clocks (clock-pin slew
41.6 ps at TT, port skew 46.8 ps), power (556.2 mW), equivalence, gate-level
simulation, bench, coverage and mutants pass. The own checks still miss
the port budgets of shards 6 and 7 and the own clock-skew limit, and the
capacity misses the requirement (`signoff/pending`, open items below).

## Targets and measured results

Each figure names the run that gave it. The partition's layout figures are
from shard_r12_eco's sign-off run (shard_r10's layout on the frozen RTL,
commit 9d00383 for the partition, with the ECO of commit 580562c), the top's
from top_r13_close (the ECO steps on top_r06_route listed above, the last of
commit e1cc51a, on commit 709fecc's RTL), its complete sign-off run
(build/so_top_r13_close, commit e1cc51a) and the own checks in
`build/checks_r13_close`, unless a row names another run. Bench figures are
from `signoff run ... --only bench` on commit 238fcd8 (16 of 16 tests) and
the sign-off runs; the mutant and coverage figures from the sign-off runs
named. Figures on SRAM paths rest on the typical-only SRAM view scaled by the
constraints' derates and are estimates.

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
| mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 of 30 / 18 of 20 (survivors 94 and 98); partition 30 of 30 / 19 of 20 (survivor 91); all three proved unable to change an output (91 under the top's credit rules) | sign-off runs of top_r13_close (build/so_top_r13_close) and shard_r12_eco; `formal-survivors` (11 s) |
| RTL coverage, lines and branches | 90% | partition 99.3% / 98.6%; top: the coverage check passes (3 of 3) | sign-off runs of shard_r12_eco and top_r13_close (build/so_top_r13_close) |
| partition cells | about 24,000 (ceiling 48,000) | 23,936 at synthesis, 27,503 routed | shard_r12_eco |
| top cells | about 16,000 (ceiling 32,000) | 36,796 routed (its reorder buffers take most), shards and SRAMs as macros | top_r13_close, `own-check-vt-top` |
| partition outline, utilization | 56% | 196.56 x 140.40 um; 56% placed, 57.3% routed | shard_r12_eco, sign-off |
| top outline | about 2:1 | 817.56 x 403.38 um (2.03:1), channels 9.70 to 9.74 um | top_r13_close, `own-check-top-floorplan` |
| partition setup / hold WNS, func | 0 | SS +12.7 / +11.5 ps; TT +251.9 / +14.7 ps; FF +379.2 / +9.7 ps; TNS 0; extracted | shard_r12_eco, sign-off |
| partition setup / hold WNS, shift | 0 | SS +5,498.4 / +11.5 ps; FF +5,729.2 / +9.7 ps | shard_r12_eco, sign-off |
| partition transition, capacitance | cells' limits | 0 over | shard_r12_eco, sign-off |
| partition routing, DRC, LVS | clean | router 0 violations, wire 324,666 um; DRC 0 on 60 of 300 windows (ASAP7 has no antenna rules); LVS passes (metal traced to pins, no device extraction in ASAP7) | shard_r12_eco, sign-off |
| partition static IR drop | 0.5% | VDD 0.18%, VSS 0.22% (1.5 mV), at the workload's power, supplies ideal at the M6 pins | shard_r12_eco, sign-off |
| partition power | none given | 67.8 mW at TT, workload (SRAMs 63.6 mW as stated for IR) | shard_r12_eco, sign-off |
| partition clocks | clock-pin slew 60 ps at TT, port-register skew 50 ps | slew 48.9 ps (207.1 ps before the ECO); port skew 41.8 ps | shard_r12_eco, sign-off |
| top setup / hold WNS, sign-off (the top on the shard's views, which carry the derates) | 0 | func: setup SS 0.0 ps (a latch; the worst register +9.0 ps, `u_counters.stash_add[0]`; `evt_data[107]`, -5.3 ps in top_r12_port, now +20.8 ps in the top-alone session), TT 0.0, FF +40.4 ps, TNS 0; hold SS +12.6, TT +10.0, FF +7.1 ps (`evt_data[97]` and `[122]`, -5.6 and -2.5 ps in top_r12_port). Shift: setup SS +354.2, TT +535.2, FF +629.8 ps, hold as func | top_r13_close, sign-off (build/so_top_r13_close) |
| top transition, capacitance | cells' limits (slew 320 ps) | slew: 0 pins over at any corner, worst `place20005/A` 310.0 ps at SS (a cell-driven net; top_r10_swap: 15 pins over at SS, worst `input53/A` 413.7 ps); capacitance passes | top_r13_close, sign-off (build/so_top_r13_close) |
| top clocks | clock-pin slew 60 ps at TT, port-register skew 50 ps | slew 41.6 ps; port skew 46.8 ps at SS (top_r06_route: 128.2 and 51.3 ps) | top_r13_close, sign-off (build/so_top_r13_close) |
| top power | none given | 556.2 mW, of which 544.3 mW in the macros (each shard at its own run's 67.8 mW, and the sensor) | top_r13_close, sign-off (build/so_top_r13_close) |
| top global routing overflow | 0 | 0 after the first pass, 960,709 um; repair left -16.1 ps at SS (a merge output register) | top_r06_route (the ECO kept its global route) |
| top detailed routing | 0 violations | 0 after the closing ECO's four passes (4 / 1 / 1 / 0; 54 min on 12 threads, every wire kept but those of six nets), 877,302 um; the ECO's route of every signal wire (top_r09_eco) 0 after eight passes (15,719 after the first), 2 h 51 min on 14 threads | top_r13_close (sign-off's routing group: 0 violations, 0 opens, 0 shorts on 37,291 signal nets) |
| SLVT share | at most 35% | partition 6.1%; top 11.8% (4,325 of 36,796 cells), both routed | `own-check-vt-*` on shard_r12_eco and top_r13_close (build/checks_r13_close) |
| scan | every flop on a chain | partition: 2 chains, 5,471 flops; top: 16 core chains, each the shard chain, a lockup latch and 369 top flops, and a ref_clk chain of 118; shift simulation passes through every chain of the sign-off netlists (shard_r12_eco in each copy, top_r13_close): 17 chains, 49,790 flops, 256 bits compared in each, 0 wrong | check_floorplan, `scan-sim-shard`, `scan-sim-top` with `SCAN_FINAL` (build/scan_sim_final, on top_r13_close) |
| four-state simulation after reset | no unknown control output | passes: 1,336 core_clk and 130 ref_clk samples | `own-check-reset-sim`, commit 238fcd8 |
| clock skew, own check | 30 ps (the setup uncertainty; the requirements give no figure) | partition 134.2 ps SS / 106.5 ps FF; top 105.0 ps SS / 77.7 ps FF; west shards' registers 62.0 to 67.9 ps after the top's mean at SS, east shards' 20.6 to 21.5 ps | own checks on shard_r12_eco and top_r13_close, extracted (build/checks_r13_close) |
| shard port budgets at each placement | outside 480 ps for lookup inputs, 590 ps for other inputs, 690 ps for outputs, 6.0 ns in shift mode (specification, "Port budgets") | func: 2 of 16 over, the lookup inputs of shards 6 and 7 (539.9 and 521.9 ps of 480); worst output 655.8 of 690 ps; shift: 0 of 16 over | `own-check-budgets-*` on top_r13_close, extracted (build/checks_r13_close) |
| flat timing, both levels, both modes | met | func SS: setup 0.0 ps (a latch), TNS 0, hold +1.4 ps; func FF: setup +102.1, hold +5.7 ps; shift SS: +834.6 / +15.6 ps; shift FF: +907.0 / +7.3 ps; all four pass. Flat timing leaves 6,043 drivers unannotated and 2,063 partly annotated, and read one path into shard 7 64 ps better than sign-off (top_r09_eco) | `own-check-flat-*` on top_r13_close and shard_r12_eco (build/checks_r13_close) |
| sensor keep-out | no cell, no signal shape below M7 | 0 cells inside it, no sensor pin below M7, 0 shapes below M7 over it on 37,284 routed nets | `own-check-top-floorplan` on top_r13_close |
| top static IR drop | 1.5%, sensor rail included | VDD 0.74% (5.18 mV), VSS 1.23% (8.60 mV), VDD_SNS 0.76% (5.29 mV), all passing (top_r06_route, before the ECO's grid: 5.98% / 7.04%) | top_r13_close, sign-off (build/so_top_r13_close) |
| top DRC, LVS, sign-off | clean, SIGNOFF PASS | DRC passes (0 markers judged on 673 of 3,362 windows; 662,423 markers in 16 rules that stock blocks break too, not judged; antenna N/A), LVS passes (metal traced; shards traced to their pins), routing 6 of 6; verdict SIGNOFF PASS, 29 groups pass | top_r13_close, sign-off (build/so_top_r13_close, 1 h 41 min on 12 cores) |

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
| `make ABSTRACT_SOURCE=6_final upp_top-eco-vt` | the top's threshold swaps, on the ECO's routed layout, with no new wiring (`flow/upp_top/eco_vt.tcl`): top cells on setup paths into the shards that flat timing of both levels or the top alone on the sign-off views finds near a miss take their SLVT twins; final report and GDS as the variant `eco_vt`, on which `upp_top-eco-swap` builds |
| `make ABSTRACT_SOURCE=6_final upp_top-eco-swap` | the top's last swaps, with no new wiring (`flow/upp_top/eco_swap.tcl`): from the top alone on the sign-off views at SS (`tools/eco_misses.tcl`, `upp_top-eco-misses`), each register under 3 ps of setup slack and the driver of each cell-driven net slower than 315 ps take their SLVT twins; final report and GDS as the variant `eco_swap` (top_r10_swap), on which `upp_top-eco-port` builds |
| `make ABSTRACT_SOURCE=6_final upp_top-eco-port` | the same port nets rewired on M7 or M6 with every other wire kept and the clock tree's non-default rule taken off for the router, and BUFx2 RVT delay buffers in front of the pins that the rewired inputs reach, as many as their hold at FF on eco_rewire's layout asks (`flow/upp_top/eco_port.tcl`, lists from `upp_top-eco-port-endpoints`); variant `eco_port` (top_r12_port), on which `upp_top-eco-close` builds |
| `make ABSTRACT_SOURCE=6_final upp_top-eco-close` | the closing ECO on eco_port's layout (`flow/upp_top/eco_close.tcl`, lists from `upp_top-eco-close-endpoints`, the top alone on the sign-off views): the first buffer after the port on each input path under 0 ps of setup at SS takes its SLVT twin, and each register data pin under 0 ps of hold at FF gets BUFx2 RVT delay buffers, routed with every other wire kept; final report and GDS as the variant `eco_close`, the top's sign-off layout (top_r13_close) |
| `make ABSTRACT_SOURCE=6_final upp_top-eco-rewire` | port nets slower than 280 ps at SS routed again with their long runs on M7 or M6 (`flow/upp_top/eco_rewire.tcl`, hand-made guides), every other signal wire routed again from its stored guides (3 h 06 min on 14 threads, 0 router violations, top_r11_rewire); its layout misses hold, setup and slew elsewhere and is not used (runs/top_r11_rewire.rst), but eco_port sizes its delay buffers from its slack, so `make signoff` builds it |
| `make upp_top-picture` | a picture of the top's sign-off layout with its bump pins |
| `make own-checks`, `make own-checks-fails` | the project's own checks beside the sign-off command (SLVT share, utilization, channels, pin edges, sensor keep-out, clock skew and insertion, the partition's budgets at each of its eight places, four-state simulation, flat timing), and each on a planted fault |
| `make scan-sim-shard`, `make scan-sim-top`, `make scan-sim-fails` | shift simulation through every scan chain in Icarus (the placed netlists by default; `make signoff` gives the sign-off netlists and the flow's chain lists, `SCAN_FINAL` in the Makefile), and a cut link that it must refuse |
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
- Setup at SS passes by little on the result streams' ready inputs: the
  worst register is `u_counters.stash_add[0]` at +9.0 ps (top_r13_close;
  +0.7 ps in top_r10_swap; eco_port also rewired `core_clk`'s port net,
  and which change gave the 8.3 ps was not traced). The register that missed by 1.7 ps in
  top_r09_eco took an SLVT flop. Hold at FF passes by +7.1 ps at worst
  (`evt_data[82]`), and shift hold at SS by +1.1 ps on `u_shard2/scan_in[1]`
  in the top-alone session (the sign-off reads +12.6 ps there).
- Flat timing reads paths into the shards too well: the top's SPEF ends at
  each shard pin and each copy's starts at its port, the flat session
  reports 6,043 drivers unannotated and 2,063 partly annotated, and
  `lkp_data_east[62]` into shard 7 read +46.8 ps flat and -17.2 ps at
  sign-off (a 102.8 ps wire to the pin). Which drivers are left
  unannotated was not listed. The partition's views for the top's sign-off
  now carry the on-chip derates (specification, "Port budgets"); they stay
  scalar, so a slow edge at a shard pin is not carried in. On top_r13_close
  flat timing passes in both modes at SS and FF (it missed hold by 5.4 ps
  at SS on `evt_data[82]` in top_r10_swap).
- Slew is met since eco_port (worst 310.0 ps at SS on a cell-driven net,
  top_r13_close). In top_r10_swap 15 pins were over the 320 ps limit at SS
  (worst `input53/A` 413.7 ps), each the first cell of a two-pin net from a
  north- or west-edge port whose long run the global route put on M3, M5
  or M2. Routing every wire again (top_r11_rewire) mended them but moved
  other nets; rewiring the 41 nets with every other wire kept
  (top_r12_port) mended them but changed the coupling of three event
  inputs, which the closing ECO then mended with one SLVT twin and four
  delay buffers. The rewired M7 runs are not spaced apart: their
  neighbours' timing was read after the route, not planned. eco_port took
  the clock tree's non-default rule off every net for its router, so the
  new wires keep only the LEF's spacing from the clock wires, and the
  sign-off layout's database no longer carries that rule (the clock wires
  keep the double spacing with which they were routed). The output nets of
  the same kind (`reg_rdata[29]`, `[31]`) pass with SLVT buffers.
- The top's trunk balances its delay chains against the top's registers,
  not its west branch against its east one: the west shards' registers
  stand 62.0 to 67.9 ps after the top's mean at SS, the east ones' 20.6 to
  21.5 ps (top_r13_close).
- The shard's port budgets were split again from the routed placements
  (specification, "Port budgets"). The flow still builds the shard with the
  first budgets, 350 ps each way, and only sign-off applies the new ones
  (`flow/upp_shard/upp_shard_budgets.sdc`). The lookup inputs of shards 6
  and 7 use 539.9 and 521.9 ps of their 480 ps at top_r13_close.
- The ECO's detailed route with the untouched wires kept stopped three times
  on a pin without an access point (DRT-1231, runs/top_r08_eco.rst); the
  cause inside the router is not known. With the clock tree's non-default
  rule taken off every net, the router finds none of the about 900 spacing
  markers that such routes met in the finished wires (0 against 905 on the
  sign-off layout, runs/top_r11_rewire.rst); eco_port and eco_close route
  that way, and converged (54 min each). Each pass of such a route walks
  the whole die (27 min a pass in eco_close for six changed nets). The ECO now removes every signal
  wire and routes the top again from the global route's guides (2 h 51 min
  on 14 threads, 0 violations, top_r09_eco). A rewiring of 41 port nets
  that kept the other wires left 914 violations after its first pass, 902
  of them M1 and M2 spacing; the same router on the sign-off layout with
  no edit finds the same 902 (and 3 on M3) in its first pass
  (`tools/drt_eco_probe.tcl`, top_r10_swap), in wires that its own earlier
  session finished clean. Which nets carry them was not listed.
- The ECO's legalisation (`legalize_new`, shared with the partition's ECO)
  leaves every cell that was LOCKED before it PLACED; the top's last ECO
  locks the macros and tap cells again. The partition's ECO was not
  checked for the same effect beyond its passing placement check.
- flow/upp_top/eco_rewire.tcl's header and guide code were changed after
  its run (the guides it makes were compared equal), so its stage stamp no
  longer matches: the next `make upp_top-eco-port`, `upp_top-eco-close` or
  `make signoff` runs eco_rewire again (about 3 h) and the stages after it.
  The runs of eco_port and eco_close were started from their stage
  commands. eco_close.tcl repeats eco_port.tcl's delay-buffer and
  legalisation code; eco_port.tcl is an input of its built stage and was
  left as it is.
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
  the top's 105.0 ps (extracted, shard_r12_eco and top_r13_close).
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
  synthesis against 24,000 planned, the top 36,796 routed (top_r13_close)
  against 16,000.
