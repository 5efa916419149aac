top_r10_swap: the top's last swaps, and a rewiring of its slow port nets that did not converge
==============================================================================================

Two misses were left on top_r09_eco, the top's sign-off layout of the last session, in its sign-off
run without the DRC group (build/so_top_r09v2)::

    fail slew/func/SS: 17 pins over; worst input53/A 0.4137 ns (at most 0.32), hold25869/A 0.4112 ns (at most 0.32)
    fail setup/func/SS: -0.001717 ns (at least 0), res1_ready to u_merge.g_stream[1].out_register[21]$_DFFE_PP_/D

This run mends the second and two of the 17 pins of the first with no new wiring
(``make upp_top-eco-swap``, variant eco_swap), tries the other 15 pins with a new route of their
nets (``flow/upp_top/eco_rewire.tcl``), and runs the top's sign-off in full for the first time.

Diagnosis of the slow edges
---------------------------

Every one of the 17 pins is on a two-pin port net about 145 um long (134 um for ``hdr1_data[6]``):
the north edge's pins stand above the north shards or the channels, the first cell is in the
spine, and the net crosses the shard's height. The constraints drive every input with a BUFx4
(``set_driving_cell``), so an input's edge at its first cell is set by the wire. A probe of the
routed wires (DEF of build/so_top_r09v2's layout, length by layer) and of each port net's slowest
pin at SS (the sign-off's SPEF and libraries) gave, for the nets over 130 um::

    layer of the long run   nets   slowest pin at SS
    M3                        74   14 to 414 ps
    M5                        95   16 to 341 ps
    M2                        10   98 to 341 ps
    M7                        78   28 to 290 ps

The six worst nets (``evt_data[123]``, ``[119]``, ``[116]``, ``[11]``, ``[95]``, ``[106]``, 378 to
414 ps) run 145 um on M3 down the channel between shards 0 and 2, most after an M4 jog of up to
12 um along the top edge; six M5 nets of the list summed 2.9 to 3.2 kohm in the sign-off's SPEF (the
M3 nets were not summed). ``evt_data[123]``'s pin is on M7 over shard 2, whose M7 column is free
between the top's straps. The kit's layer table gives M3 36.3, M5 19.3 and M7 12.5 ohm/um. The
global route chose these layers; nothing in the flow asks for the upper layers on long port nets.
The two output nets (``reg_rdata[29]``, ``[31]``, 320.6 and 325.6 ps) are driven by BUFx2 output
buffers in the spine.

Swaps without new wiring
------------------------

``tools/eco_misses.tcl`` lists, from the top alone on the sign-off views at SS in each mode (the
sessions that reproduce sign-off's -1.7 ps), every net with a pin of the top's own cells over 280
ps and every register data pin under 3 ps of setup slack. ``flow/upp_top/eco_swap.tcl`` gives each
such register, and the driver of each cell-driven net over 315 ps, its SLVT twin (same footprint
and pins)::

    eco misses: 52 nets over 280 ps, 1 register pins under 3 ps setup slack      (func)
    eco misses: 52 nets over 280 ps, 0 register pins under 3 ps setup slack      (shift)
    [INFO FLW-0924] u_merge.g_stream\[1\].out_register\[21\]$_DFFE_PP_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL (setup -1.7 ps)
    [INFO FLW-0931] output414: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL (drives reg_rdata[9], 316.8 ps)
    [INFO FLW-0931] output411: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL (drives reg_rdata[6], 316.2 ps)
    [INFO FLW-0931] output410: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL (drives reg_rdata[5], 317.6 ps)
    [INFO FLW-0931] output407: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL (drives reg_rdata[31], 325.6 ps)
    [INFO FLW-0931] output404: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL (drives reg_rdata[29], 320.6 ps)
    [INFO FLW-0932] 6 cells swapped to SLVT

and warned for the 18 port-driven nets over 315 ps. A probe before the run (the sign-off's SPEF and
its written-out SDC, in a session that did not reproduce the sign-off's absolute slacks; the flop
swapped with ``replace_cell``) moved the register's setup slack by +3.9 ps and its hold slack at D
by -21.9 ps. The register ports' output hold margins at FF were 173 ps and more before the swap. The stage took 20 min 32 s with the final report and GDS (``upp_top eco_swap:
done in 1232 s``). The flow's final report of the variant gives VDD drop 1.95% in its own estimate,
which is not the sign-off's (below).

Rewiring the port nets (stopped)
--------------------------------

``eco_rewire.tcl``, in its first form (then one script with the register swap, run on eco_vt's
database; the router kept every other wire), removed the wires and guides of the 41 two-pin port nets over 280 ps and gave each new guides: the long run on M7 in its
port's column, three gcells wide, an M6 run along the far pin's row, and via stacks at both pins
(``[INFO FLW-0928] 41 nets rewired on M6 and M7``; 11 listed nets that are not two-pin port nets
were left). The detailed router, 14 threads, fillers removed::

    [INFO DRT-0199]   Number of violations = 914.
    Viol/Layer          M1     M2     M3     M4     M6     M7
    Metal Spacing      299    603      3      0      0      0
    Short                0      2      0      1      3      3
    [INFO DRT-0267] cpu time = 08:48:34, elapsed time = 00:42:08, memory = 20476.00 (MB), peak = 24320.39 (MB)
        Completing 30% with 914 violations.      (second pass, 15 min in)

The M1 and M2 spacing markers are the kind that the ECO routes of top_r07_eco and top_r08_eco
left (1,162 and 1,132 after their first pass, 924 after the second) before both stopped on
DRT-1231; the nets behind them were not listed, since the router writes its report only at its
fifth pass. The run was stopped in its second pass: at that rate it would have needed more than the
session's time before a sign-off run. An earlier start of the same stage with 7 threads and the
fillers in place gave the same counts at 10% and 20% of its first pass (319, 432) and was stopped
to run on 14 threads.

A probe then ran the same router on the sign-off layout with no edit at all (``tools/drt_eco_probe.tcl``
on eco_swap's 6_1_fill.odb, fillers removed, 14 threads; build/drt_probe)::

    [INFO DRT-0199]   Number of violations = 905.
    Viol/Layer          M1     M2     M3
    Metal Spacing      299    603      3
    [INFO DRT-0267] cpu time = 09:17:11, elapsed time = 00:44:49, memory = 19995.13 (MB), peak = 23783.71 (MB)
    Total wire length = 877548 um.

So the 902 M1 and M2 spacing markers are the router's own reading of wires that its earlier session
finished with 0 violations and that the sign-off's routing group, and its DRC on the 673 windows
drawn, pass; the rewiring added
only the nine shorts. Which nets carry them was not listed: the router writes its report only when
it ends, and the probe was stopped in its second pass for lack of time. The sign-off's routing
group notes that nets with a non-default rule were held to the LEF's spacing, not to that rule's;
whether the markers lie on such nets is not known. ``eco_rewire.tcl`` now routes every signal wire again, the other nets from
their stored guides, as ``eco_route.tcl`` did for top_r09_eco (0 violations in 2 h 51 min); that
form has not run.

Sign-off
--------

``signoff run signoff/upp_top.toml -j 12 --record`` on commit d7ca98c (a worktree of it, with the
build folder linked), build/so_top_r10_swap. A first full run on top_r09_eco's layout (-j 8,
build/so_top_r09_full) was stopped in its DRC group to give the router the cores; it had read the
same electrical and slack lines as build/so_top_r09v2.

The tool's lines (notes left out but for the electrical group's and the DRC's)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    7 of 7 items passed, 111 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  crossings    8 of 8 items passed, 125 s
    PASS  bench        16 of 16 items passed, 139 s
    PASS  placement    4 of 4 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 259 s
    PASS  grid         9 of 9 items passed, 414 s
    PASS  parasitics   3 of 3 items passed, 539 s
    OPEN  electrical   7 of 13 items passed, 567 s
            fail slew/func/SS: 15 pins over; worst input53/A 0.4137 ns (at most 0.32), hold25869/A 0.4112 ns (at most 0.32) [open: ...]
            fail slew/func/TT: 6 pins over; worst input53/A 0.3829 ns (at most 0.32), hold25869/A 0.3805 ns (at most 0.32) [open: ...]
            fail slew/func/FF: 6 pins over; worst input53/A 0.3667 ns (at most 0.32), hold25869/A 0.3644 ns (at most 0.32) [open: ...]
            (the same three in shift mode)
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        30 of 30 items passed, 569 s
    PASS  corners      11 of 11 items passed, 573 s
    PASS  gatesim      24 of 24 items passed, 644 s
    PASS  rtl          7 of 7 items passed, 703 s
    PASS  power        4 of 4 items passed, 776 s
    PASS  macros       11 of 11 items passed, 777 s
    PASS  mutants      2 of 2 items passed, 944 s
    PASS  exceptions   3 of 3 items passed, 1299 s
    PASS  clocks       16 of 16 items passed, 1300 s
    PASS  constrained  19 of 19 items passed, 1300 s
    PASS  sdc          21 of 21 items passed, 1300 s
    PASS  lvs          7 of 7 items passed, 1646 s
    PASS  ir           3 of 3 items passed, 1886 s
    PASS  routing      6 of 6 items passed, 3447 s
    PASS  drc          3 of 3 items passed, 5238 s
            note: black boxes with no layout, taken as their LEF pins: pvt_sensor
            note: the deck ran on 673 of the die's 3362 windows; --seed draws others
            note: 662438 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN upp_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top is not signed off: the electrical group stays open on its pending row (the slow port nets).
Every other group passes, the DRC group for the first time in a complete run of the top's sign-off
layout. The run took 1 h 33 min on 12 cores.

Figures
-------

From build/so_top_r10_swap (report.json and the timing reports), by mode and corner:

* func setup WNS SS 0.0 ps (a latch that borrows; the worst register +0.7 ps, ``res1_ready`` into
  ``u_counters.stash_add[0]``; ``u_merge.g_stream[1].out_register[21]`` +6.5 ps, was -1.7 ps),
  TT 0.0, FF +52.2 ps, TNS 0; hold SS +4.3, TT +4.0, FF +1.3 ps (``scan_in[5]`` into
  ``u_shard2``).
* shift setup SS +354.2, TT +535.2, FF +629.8 ps; hold as func.
* Slew: 15 pins over 320 ps at SS, 6 at TT and FF (was 17 and 6); worst ``input53/A`` 413.7 ps.
* Static drop: VDD 0.74% (5.18 mV), VSS 1.23% (8.60 mV), VDD_SNS 0.76% (5.29 mV), against 1.5%.
* Clocks: clock-pin slew 41.6 ps at TT (limit 60), port skew 46.7 ps (limit 50), clock skew
  figure 144.0 ps, latency 685.9 ps.
* Power 556.2 mW, of which 544.3 mW in the macros (each shard at its own run's 67.8 mW, and the
  sensor).
* DRC 0 markers judged on 673 of 3,362 windows; antenna N/A (no rules in the kit); router
  violations 0 and wire 877,549 um (top_r09_eco's route, unchanged); LVS passes.
* Coverage 99.7% of lines, 98.9% of branches; mutants 100% (30 of 30), control 90% (18 of 20).

Own checks on top_r10_swap with shard_r12_eco (``make own-checks CHECK_DIR=build/checks_r10_swap
CHECK_THREADS=2``; its make exits with an error, since the checks below fail): SLVT 11.8% (4,324 of
36,775 cells); flat timing func SS setup 0.0 ps (a latch), TNS 0, hold -5.4 ps (``evt_data[82]``);
func FF +113.9 / +5.7 ps; shift SS +837.8 / +10.2 ps, FF +913.5 / +4.2 ps; budgets: the lookup
inputs of shards 6 and 7 use 539.8 and 521.8 ps of 480, every other group of both modes passes;
skew 104.9 ps SS and 77.7 ps FF at the top (own limit 30 ps), the west shards' registers 62.0 to
68.0 ps after the top's mean at SS; floorplan, channels, keep-out and the four-state reset
simulation pass. The same figures as top_r09_eco's, as expected of six threshold swaps.
``make own-checks-fails CHECK_DIR=build/checks_r10_swap``: ``own checks refused every planted
fault``, on this layout.

Scan shift simulation of the sign-off netlists for the first time (``make scan-sim-top`` with
``SCAN_FINAL``'s variables, build/scan_sim_final: shard_r12_eco's netlist in each copy,
top_r10_swap's, the flow's chain lists)::

    chain 0: 3105 flops, 256 bits compared, 0 wrong
    ...
    chain 16: 118 flops, 256 bits compared, 0 wrong
    SCAN PASS: 17 chains, 49790 flops

Not run
-------

``eco_rewire.tcl`` in its present form (every signal wire routed again, about 3 h before its
report and GDS); a sign-off run of DRC on windows other than the drawn 673; the probe's second
pass and its marker report.
