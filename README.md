# Tamandua-UPP

Tamandua-UPP is the user-plane session lookup block of a 5G core probe chip.
It takes two streams of parsed GTP-U headers, looks each key up in a sharded
two-choice cuckoo table of 16,384 slots, and returns one result per header in
arrival order, at two lookups per cycle while it absorbs one control event
every 16 cycles. It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V,
100 C) as a top level, `upp_top`, with eight copies of one hardened partition,
`upp_shard`, 64 SRAMs and a thermal and voltage sensor macro.

![Routed partition (shard_r10, the layout under shard_r12_eco): SRAMs in grey along the north edge, the logic band's wiring below](runs/shard_r10_route.png)

![The top's sign-off layout (top_r10_swap): the spine's and channels' wiring, the sensor at the centre and the bump pads in grey; the eight shard copies are left blank](runs/top_r10_swap.png)

The design is not signed off. The RTL is frozen (commit 709fecc; one later
change for a failing test, commit 238fcd8). The partition is signed off:
shard_r12_eco (`runs/shard_r12_eco.rst`), an ECO on shard_r10's routed layout
that splits six slow clock leaves onto copies of their buffers, gives
SIGNOFF PASS (setup +12.7 ps, hold +9.7 ps, clock-pin slew 48.9 ps, port
skew 41.8 ps, DRC, LVS, IR 0.22%, power 67.8 mW), and again as
shard_r13_budgets with the port budgets split from the routed placements
(`runs/shard_r13_budgets.rst`: SIGNOFF PASS, output setup +17.5 ps at SS).

The top's sign-off layout is top_r10_swap (`runs/top_r10_swap.rst`, variant
`eco_swap`): the ECO on top_r06_route's routed database (`make upp_top-eco`:
hold buffers, upsized repeaters, split clock leaves, a moved port register and
a new grid above M7, then every signal wire routed again, 0 router
violations; runs/top_r09_eco.rst), its threshold swaps (`make
upp_top-eco-vt`: 57 cells on paths into the shards take their SLVT twins),
and the last swaps (`make upp_top-eco-swap`: the merge output register that
missed setup by 1.7 ps and five register-port output buffers take SLVT
twins), all three with no new wiring after the ECO's route. Its first
complete sign-off run (`signoff run signoff/upp_top.toml -j 12 --record`,
build/so_top_r10_swap) ends `SIGNOFF OPEN upp_top (not signed off): 28
passed; open: electrical`. Setup and hold pass in both modes at every corner
(func setup SS 0.0 ps at a latch, the worst register +0.7 ps; hold +1.3 ps
at FF), and DRC (0 markers judged on 673 of 3,362 windows), LVS, routing,
IR (VDD 0.74%, VSS 1.23%, VDD_SNS 0.76% against 1.5%), clocks (clock-pin
slew 41.6 ps at TT, port skew 46.7 ps), power (556.2 mW), equivalence,
gate-level simulation, bench, coverage and mutants pass. The one open group
is electrical: 15 pins over the 320 ps slew limit at SS, each the first cell
of a port net whose 134 to 146 um run the router put on M2, M3 or M5. A new
route of those nets on M7 and M6 with every other wire routed again
(top_r11_rewire, `runs/top_r11_rewire.rst`) routed clean and mended them,
but the rewired inputs then miss hold at FF (-9.8 ps), one event input
misses setup at SS (-2.8 ps) and four other port nets came out over the
slew limit; it is not used. The same nets rewired with every other wire
kept (top_r12_port, `runs/top_r12_port.rst`, `make upp_top-eco-port`)
mend every slow edge (no port net over 300 ps at SS), but three event
inputs whose neighbours changed miss by a few ps (setup -5.3 ps at SS,
hold -5.6 ps at FF); its sign-off run without the DRC and routing groups
(build/so_top_r12_port) passes every electrical item and fails slack on
those two (open items below). The top is therefore not signed off.

## Targets and measured results

Each figure names the run that gave it. The partition's layout figures are
from shard_r12_eco's sign-off run (shard_r10's layout on the frozen RTL,
commit 9d00383 for the partition, with the ECO of commit 580562c), the top's
from top_r10_swap (the ECO on top_r06_route, commits dd547e3 and ddead23, and
the last swaps of commit 0927491, on commit 709fecc's RTL), its complete
sign-off run (build/so_top_r10_swap, commit d7ca98c) and the own checks in
`build/checks_r10_swap`, unless a row names another run. Bench figures are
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
| mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 of 30 / 18 of 20 (survivors 94 and 98); partition 30 of 30 / 19 of 20 (survivor 91); all three proved unable to change an output (91 under the top's credit rules) | sign-off runs of top_r10_swap (build/so_top_r10_swap) and shard_r12_eco; `formal-survivors` (11 s) |
| RTL coverage, lines and branches | 90% | partition 99.3% / 98.6%; top: the coverage check passes (3 of 3) | sign-off runs of shard_r12_eco and top_r10_swap (build/so_top_r10_swap) |
| partition cells | about 24,000 (ceiling 48,000) | 23,936 at synthesis, 27,503 routed | shard_r12_eco |
| top cells | about 16,000 (ceiling 32,000) | 36,775 routed (its reorder buffers take most), shards and SRAMs as macros | top_r10_swap, `own-check-vt-top` |
| partition outline, utilization | 56% | 196.56 x 140.40 um; 56% placed, 57.3% routed | shard_r12_eco, sign-off |
| top outline | about 2:1 | 817.56 x 403.38 um (2.03:1), channels 9.70 to 9.74 um | top_r10_swap, `own-check-top-floorplan` |
| partition setup / hold WNS, func | 0 | SS +12.7 / +11.5 ps; TT +251.9 / +14.7 ps; FF +379.2 / +9.7 ps; TNS 0; extracted | shard_r12_eco, sign-off |
| partition setup / hold WNS, shift | 0 | SS +5,498.4 / +11.5 ps; FF +5,729.2 / +9.7 ps | shard_r12_eco, sign-off |
| partition transition, capacitance | cells' limits | 0 over | shard_r12_eco, sign-off |
| partition routing, DRC, LVS | clean | router 0 violations, wire 324,666 um; DRC 0 on 60 of 300 windows (ASAP7 has no antenna rules); LVS passes (metal traced to pins, no device extraction in ASAP7) | shard_r12_eco, sign-off |
| partition static IR drop | 0.5% | VDD 0.18%, VSS 0.22% (1.5 mV), at the workload's power, supplies ideal at the M6 pins | shard_r12_eco, sign-off |
| partition power | none given | 67.8 mW at TT, workload (SRAMs 63.6 mW as stated for IR) | shard_r12_eco, sign-off |
| partition clocks | clock-pin slew 60 ps at TT, port-register skew 50 ps | slew 48.9 ps (207.1 ps before the ECO); port skew 41.8 ps | shard_r12_eco, sign-off |
| top setup / hold WNS, sign-off (the top on the shard's views, which carry the derates) | 0 | func: setup SS 0.0 ps (a latch; the worst register +0.7 ps, `res1_ready` into `u_counters.stash_add[0]`; the merge output register that missed by 1.7 ps in top_r09_eco now +6.5 ps), TT 0.0, FF +52.2 ps, TNS 0; hold SS +4.3, TT +4.0, FF +1.3 ps. Shift: setup SS +354.2, FF +629.8 ps, hold as func | top_r10_swap, sign-off (build/so_top_r10_swap) |
| top transition, capacitance | cells' limits (slew 320 ps) | slew: 15 pins over at SS, 6 at TT and FF, worst `input53/A` 413.7 ps (top_r09_eco: 17 at SS); capacitance passes | top_r10_swap, sign-off (build/so_top_r10_swap) |
| top clocks | clock-pin slew 60 ps at TT, port-register skew 50 ps | slew 41.6 ps; port skew 46.7 ps (top_r06_route: 128.2 and 51.3 ps) | top_r10_swap, sign-off |
| top power | none given | 556.2 mW, of which 544.3 mW in the macros (each shard at its own run's 67.8 mW, and the sensor) | top_r10_swap, sign-off |
| top global routing overflow | 0 | 0 after the first pass, 960,709 um; repair left -16.1 ps at SS (a merge output register) | top_r06_route (the ECO kept its global route) |
| top detailed routing | 0 violations | 0 after eight passes (15,719 after the first), 877,548 um, 2 h 51 min on 14 threads, every signal wire routed again | top_r09_eco (the later swaps add no wire; sign-off's router count 0 on top_r10_swap) |
| SLVT share | at most 35% | partition 6.1%; top 11.8% (4,324 of 36,775 cells), both routed | `own-check-vt-*` on shard_r12_eco and top_r10_swap |
| scan | every flop on a chain | partition: 2 chains, 5,471 flops; top: 16 core chains, each the shard chain, a lockup latch and 369 top flops, and a ref_clk chain of 118; shift simulation passes through every chain of the sign-off netlists (shard_r12_eco in each copy, top_r10_swap): 17 chains, 49,790 flops, 256 bits compared in each, 0 wrong | check_floorplan, `scan-sim-shard`, `scan-sim-top` with `SCAN_FINAL` (build/scan_sim_final) |
| four-state simulation after reset | no unknown control output | passes: 1,336 core_clk and 130 ref_clk samples | `own-check-reset-sim`, commit 238fcd8 |
| clock skew, own check | 30 ps (the setup uncertainty; the requirements give no figure) | partition 134.2 ps SS / 106.5 ps FF; top 104.9 ps SS / 77.7 ps FF; west shards' registers 62.0 to 68.0 ps after the top's mean at SS, east shards' 20.6 to 21.6 ps | own checks on shard_r12_eco and top_r10_swap, extracted (build/checks_r10_swap) |
| shard port budgets at each placement | outside 480 ps for lookup inputs, 590 ps for other inputs, 690 ps for outputs, 6.0 ns in shift mode (specification, "Port budgets") | func: 2 of 16 over, the lookup inputs of shards 6 and 7 (539.8 and 521.8 ps of 480); worst output 632.6 of 690 ps; shift: 0 of 16 over | `own-check-budgets-*` on top_r10_swap, extracted (build/checks_r10_swap) |
| flat timing, both levels, both modes | met | func SS: setup 0.0 ps (a latch), TNS 0, hold -5.4 ps (one input); func FF: setup +113.9, hold +5.7 ps; shift SS: +837.8 / +10.2 ps; shift FF: +913.5 / +4.2 ps. Flat timing leaves 2,063 drivers partly annotated and read one path into shard 7 64 ps better than sign-off | `own-check-flat-*` on top_r10_swap and shard_r12_eco (build/checks_r10_swap) |
| sensor keep-out | no cell, no signal shape below M7 | 0 cells inside it, no sensor pin below M7, 0 shapes below M7 over it on 37,263 routed nets | `own-check-top-floorplan` on top_r10_swap |
| top static IR drop | 1.5%, sensor rail included | VDD 0.74% (5.18 mV), VSS 1.23% (8.60 mV), VDD_SNS 0.76% (5.29 mV), all passing (top_r06_route, before the ECO's grid: 5.98% / 7.04%) | top_r10_swap, sign-off (build/so_top_r10_swap) |
| top DRC, LVS, sign-off | clean, SIGNOFF PASS | DRC passes (0 markers judged on 673 of 3,362 windows; 662,438 markers in 16 rules that stock blocks break too, not judged; antenna N/A), LVS passes (metal traced; shards traced to their pins), routing 6 of 6; verdict SIGNOFF OPEN: 28 groups pass, electrical open (15 pins over the slew limit at SS) | top_r10_swap, sign-off (build/so_top_r10_swap, 1 h 33 min on 12 cores) |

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
| `make ABSTRACT_SOURCE=6_final upp_top-eco-swap` | the top's last swaps, with no new wiring (`flow/upp_top/eco_swap.tcl`): from the top alone on the sign-off views at SS (`tools/eco_misses.tcl`, `upp_top-eco-misses`), each register under 3 ps of setup slack and the driver of each cell-driven net slower than 315 ps take their SLVT twins; final report and GDS as the variant `eco_swap`, the top's sign-off layout |
| `make ABSTRACT_SOURCE=6_final upp_top-eco-port` | the same port nets rewired on M7 or M6 with every other wire kept and the clock tree's non-default rule taken off for the router, and BUFx2 RVT delay buffers in front of the pins that the rewired inputs reach, as many as their hold at FF on eco_rewire's layout asks (`flow/upp_top/eco_port.tcl`, lists from `upp_top-eco-port-endpoints`); variant `eco_port` (top_r12_port); not part of `make signoff` |
| `make ABSTRACT_SOURCE=6_final upp_top-eco-rewire` | port nets slower than 280 ps at SS routed again with their long runs on M7 or M6 (`flow/upp_top/eco_rewire.tcl`, hand-made guides), every other signal wire routed again from its stored guides (3 h 06 min on 14 threads, 0 router violations, top_r11_rewire); not part of `make signoff`, since that layout misses hold, setup and slew elsewhere (runs/top_r11_rewire.rst) |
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
- Setup at SS passes by little on the result streams' ready inputs:
  `res1_ready` reaches `u_counters.stash_add[0]` at +0.7 ps and the merge
  output registers at +4.8 ps and more (top_r10_swap). The register that
  missed by 1.7 ps in top_r09_eco took an SLVT flop.
- Flat timing reads paths into the shards too well: the top's SPEF ends at
  each shard pin and each copy's starts at its port, the flat session
  reports 6,043 drivers unannotated and 2,063 partly annotated, and
  `lkp_data_east[62]` into shard 7 read +46.8 ps flat and -17.2 ps at
  sign-off (a 102.8 ps wire to the pin). Which drivers are left
  unannotated was not listed. The partition's views for the top's sign-off
  now carry the on-chip derates (specification, "Port budgets"); they stay
  scalar, so a slow edge at a shard pin is not carried in. Flat timing also
  misses hold by 5.4 ps at SS on `evt_data[82]`, which the sign-off meets.
- Slew: 15 pins over the 320 ps limit at SS (6 at TT and FF), worst
  `input53/A` 413.7 ps (top_r10_swap). Each is the first cell of a two-pin
  net from a north- or west-edge port, about 145 um long, whose long run the
  global route put on M3, M5 or M2; the constraints' driving cell (BUFx4)
  sets the rest. The same runs on M7 stay under 290 ps. The rewiring
  (`make upp_top-eco-rewire`) left 914 router violations after its first
  pass when it kept the other wires, and was stopped. Routing every wire
  again (top_r11_rewire) put the 41 listed nets at 86 to 260 ps, but on
  that layout (the top alone on the sign-off views, not a sign-off run)
  three rewired inputs miss hold at FF by up to 9.8 ps (11.6 ps in shift
  mode), since their slow edges had been part of their delay;
  `evt_data[107]` misses setup at SS by 2.8 ps; and the new global-route
  layers of other nets put `scan_in[3]`, `[10]`, `[15]` (M5, 322 to 324 ps)
  and `evt_data[109]` (M3, 386 ps) over the limit. A next round needs
  guides on M7 or M6 for every long port net, delay buffers on the inputs
  that this speeds past their hold margin, and a wider window for the event
  inputs between setup at SS and hold at FF. Rewiring the same nets with
  every other wire kept and delay buffers on the inputs that lose hold
  (top_r12_port, a route of 54 min) mends every slow edge, but the rewired
  M7 runs change their neighbours' coupling: `evt_data[107]` gains 34.4 fF
  and misses setup at SS by 5.3 ps, `evt_data[97]` loses 16.3 fF and misses
  hold at FF by 5.6 ps, and `evt_data[122]` by 2.5 ps (sign-off figures,
  build/so_top_r12_port; every electrical item passes there). The next round needs the rewired nets spaced apart, or their
  neighbours listed, and buffers on those two inputs; then a sign-off run.
  The output nets of the same kind (`reg_rdata[29]`, `[31]`) pass with SLVT
  buffers.
- The top's trunk balances its delay chains against the top's registers,
  not its west branch against its east one: the west shards' registers
  stand 62.0 to 68.0 ps after the top's mean at SS, the east ones' 20.6 to
  21.6 ps (top_r10_swap).
- The shard's port budgets were split again from the routed placements
  (specification, "Port budgets"). The flow still builds the shard with the
  first budgets, 350 ps each way, and only sign-off applies the new ones
  (`flow/upp_shard/upp_shard_budgets.sdc`). The lookup inputs of shards 6
  and 7 use 539.8 and 521.8 ps of their 480 ps at top_r10_swap.
- The ECO's detailed route with the untouched wires kept stopped three times
  on a pin without an access point (DRT-1231, runs/top_r08_eco.rst); the
  cause inside the router is not known. With the clock tree's non-default
  rule taken off every net, the router finds none of the about 900 spacing
  markers that such routes met in the finished wires (0 against 905 on the
  sign-off layout, runs/top_r11_rewire.rst); eco_port routes that way. The ECO now removes every signal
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
  the top's 104.9 ps (extracted, shard_r12_eco and top_r10_swap).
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
  synthesis against 24,000 planned, the top 36,775 routed (top_r10_swap)
  against 16,000.
