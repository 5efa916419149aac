top_r13_close: the closing ECO on eco_port's layout
===================================================

top_r12_port (runs/top_r12_port.rst) mended every slow port edge, but three event inputs whose
neighbours its rewired M7 runs changed missed by a few ps: ``evt_data[107]`` setup at SS by 5.3 ps,
``evt_data[97]`` and ``[122]`` hold at FF by 7.7 and 4.6 ps (shift; 5.6 and 2.5 ps in func). This run
mends the three on eco_port's layout with every wire kept but those of the new cells
(``flow/upp_top/eco_close.tcl``, variant eco_close), and it is the top's new sign-off layout.

Diagnosis
---------

The top alone on the partition's sign-off views with eco_port's SPEF, one session a mode and
corner (``tools/eco_endpoints.tcl``, the lists of ``make upp_top-eco-close-endpoints``; the same
figures as the sign-off run build/so_top_r12_port). The paths, from ``report_checks`` in the same
sessions (build/fix_check):

* ``evt_data[107]`` at SS: the port net (40.5 fF, 139 ps at the port, 237 ps at the far end) drives
  a chain of six BUFx2 RVT hold buffers and the LVT input buffer ``input35``. The first,
  ``hold26248``, takes the slow edge and 74.9 ps of cell delay; each of the others 22 to 32 ps.
  Its hold at FF is +85.1 ps.
* ``evt_data[97]`` at FF (hold): port, two RVT hold buffers, ``input151`` (LVT), one RVT hold
  buffer, register; 57 ps from the port to the data pin against a clock of 435.3 ps.
* ``evt_data[122]`` at FF (hold): port, the RVT repeater ``wire24977`` (BUFx16f), ``input52``
  (LVT), register.

A what-if session on eco_port's layout (``replace_cell`` with the extracted parasitics kept,
build/fix_check/whatif_*.out)::

    SS  base: 107 setup -5.3
    SS  107 after hold26248 -> SL: setup 20.8      (FF: hold 85.1 -> 71.5)
    SS  107 after hold25825 -> SL: setup 33.1      (each further swap about +12 ps)
    FF  base: 97 hold -5.6; 122 hold -2.5
    FF  97 input151 -> R: hold -3.6
    FF  122 input52 -> R: hold -0.0
    FF  97 flop -> R: hold -1.3

So one SLVT twin mends ``evt_data[107]`` (+26.1 ps; no wire changes, since the twin has the same
footprint and pins), while the slower thresholds give ``evt_data[97]`` and ``[122]`` 4.3 and 2.5 ps
at most, short of the 7.7 and 4.6 ps that shift mode needs: they need delay buffers, and so a route.

Edits
-----

``make ABSTRACT_SOURCE=6_final NUM_CORES=12 upp_top-eco-close``, its stage command run directly
(the make target would first run eco_rewire again, whose stamp is stale). The rules, in the
script: a register data pin under 0 ps of setup at SS at the end of a buffer chain from a port
gets the SLVT twin of the chain's first cell; a register data pin under 0 ps of hold at FF in
either mode gets BUFx2 RVT delay buffers in front of it, enough for ``ECO_HOLD_TARGET_PS`` (12 ps)
at 10 ps a buffer, as its setup at SS allows (30 ps a buffer, 8 ps kept)::

    [INFO FLW-0946] u_event.arrival_data[107]$_DFF_P_/D: setup -5.3 ps, hold26248 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL
    [INFO FLW-0949] u_event.arrival_data[122]$_DFF_P_/D: hold -4.6 ps, setup 185.5 ps, 2 buffers
    [INFO FLW-0949] u_event.arrival_data[97]$_DFF_P_/D: hold -7.7 ps, setup 165.3 ps, 2 buffers
    [INFO FLW-0950] 4 delay buffers
    max displacement            1.3 u
    [INFO FLW-0951] 6 nets of new or moved cells get local guides
    [INFO FLW-0952] 1 cells swapped to SLVT

No old cell moved. The swap comes after the legalisation and after the nets to route are chosen,
so the swapped cell keeps its wires. eco_port's layout carries no non-default rule (it took the
clock tree's off for its router); the script checks that none is left.

Route
-----

The detailed router, 12 threads, fillers removed, every other wire kept: 4 / 1 / 1 / 0 violations
after its four passes (the first pass's 4: one M2 spacing and three M2 end-of-line keep-out
markers; the next two, one M2 short)::

    [INFO DRT-0199]   Number of violations = 4.
    Viol/Layer          M2
    Metal Spacing        1
    eolKeepOut           3
    [INFO DRT-0267] cpu time = 04:45:47, elapsed time = 00:26:57, memory = 18513.64 (MB), peak = 21693.51 (MB)
    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer          M2
    Short                1
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:29:29, elapsed time = 00:53:55, memory = 18224.91 (MB), peak = 21693.51 (MB)
    Total wire length = 877302 um.

Each of the first two passes walks the whole die (27 min each) although only six nets changed.

The stage took 1 h 16 min with the final report and GDS (``upp_top eco_close: done in 4549 s``).
``top_r13_close.png`` (``make upp_top-picture``, which now draws this variant) shows the layout;
the six changed nets are too short to see at its scale.

Timing and slew, the top alone
------------------------------

Before the sign-off run: ``tools/eco_endpoints.tcl`` and ``tools/eco_misses.tcl`` on this layout's
SPEF, the top alone on the partition's sign-off views, one session a mode and corner
(build/close_check)::

    func  SS  setup 0.0 (a latch)   evt_data[107] +20.8 (-5.3 on eco_port)    hold +12.6
    func  FF  setup +40.4           hold +7.1 (arrival_data[82]); evt_data[97] +17.9, [122] +20.5
    shift SS  hold +1.1 (u_shard2/scan_in[1], as on eco_port)
    shift FF  hold +5.0 (arrival_data[82]); evt_data[97] +15.8 (-7.7), [122] +18.4 (-4.6)
    slew  worst 310.0 ps at SS (net20005, cell-driven, as on eco_port); no port net over 300 ps

The what-if figure for the swap held (+20.8 ps after the route against +20.8 ps in the what-if);
the two delay buffers gave ``evt_data[97]`` 23.5 ps and ``[122]`` 23.0 ps of hold at FF in shift,
about 11.5 ps a buffer against the 10 ps that the script counts.

Own checks
----------

``make own-checks CHECK_DIR=build/checks_r13_close`` (the own checks now read eco_close by default),
27 min: SLVT 11.8% (4,325 of 36,796 cells); floorplan, channels 9.70 to 9.74 um, keep-out (0
cells, 0 shapes below M7 over the sensor on 37,284 routed nets) and the four-state reset simulation
pass; flat timing of both levels passes in both modes at SS and FF::

    PASS flat timing, func mode, slow corner: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS 1.4 ps, TNS 0.0 ps
    PASS flat timing, func mode, fast corner: setup WNS 102.1 ps, TNS 0.0 ps; hold WNS 5.7 ps, TNS 0.0 ps
    PASS flat timing, shift mode, slow corner: setup WNS 834.6 ps, TNS 0.0 ps; hold WNS 15.6 ps, TNS 0.0 ps
    PASS flat timing, shift mode, fast corner: setup WNS 907.0 ps, TNS 0.0 ps; hold WNS 7.3 ps, TNS 0.0 ps

(top_r10_swap: func SS hold -5.4 ps on ``evt_data[82]``.) The flat session still reports 6,043
drivers unannotated and 2,063 partly annotated. As before, the port budgets miss on the lookup
inputs of shards 6 and 7 (539.9 and 521.9 ps of 480) and the own skew limit of 30 ps is missed
(top 105.0 ps at SS, 77.7 ps at FF; partition 134.2 / 106.5 ps); both stay in the pending list.

Scan shift simulation of the sign-off netlists (``make scan-sim-top`` with ``SCAN_FINAL``, which now
reads eco_close; build/scan_sim_final)::

    SCAN PASS: 17 chains, 49790 flops

and ``make own-checks-fails CHECK_DIR=build/checks_r13_close``: ``own checks refused every planted
fault`` on this layout.

Sign-off
--------

``signoff run signoff/upp_top.toml -j 12 --record --out build/so_top_r13_close`` on commit e1cc51a
(a worktree, build folder linked), 1 h 41 min::

    PASS  electrical   13 of 13 items passed, 604 s
    PASS  slack        30 of 30 items passed, 606 s
    PASS  clocks       16 of 16 items passed, 1317 s
    PASS  lvs          7 of 7 items passed, 1850 s
    PASS  ir           3 of 3 items passed, 1962 s
    PASS  routing      6 of 6 items passed, 3897 s
    PASS  drc          3 of 3 items passed, 6055 s
            note: the deck ran on 673 of the die's 3362 windows; --seed draws others
            note: 662423 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF PASS upp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's first SIGNOFF PASS. Figures, by mode and corner:

* func setup: SS 0.0 ps (``u_shard6/scan_out[0]`` into the lockup latch ``scan_lockup_12``, which
  borrows; the worst register +9.0 ps, ``u_counters.stash_add[0]``), TT 0.0, FF +40.4 ps; TNS 0.
  Output setup SS +25.5 ps.
* func hold: SS +12.6 ps (``scan_in[5]`` into ``u_shard2``), TT +10.0, FF +7.1 ps
  (``evt_data[82]``).
* shift setup: SS +354.2, TT +535.2, FF +629.8 ps; hold as func.
* slew: 0 pins over at any corner; worst ``place20005/A`` 310.0 ps at SS, 281.6 ps at TT, 277.6 ps
  at FF (limit 320). Capacitance: 0 pins over.
* clocks: clock-pin slew 41.6 ps at TT (limit 60); port skew 46.8 ps at SS (limit 50).
* routing: 0 violations, 0 opens and 0 shorts on 37,291 signal nets, 877,302 um, 532,850 vias.
* DRC: 0 markers judged on 673 of 3,362 windows; antenna N/A (the kit has no rules).
* IR: VDD 0.74% (5.18 mV), VSS 1.23% (8.60 mV), VDD_SNS 0.76% (5.29 mV), limit 1.5%.
* power: 556.2 mW at TT on the workload, of which 544.3 mW in the macros.

``runs/signoff.csv``'s top rows are this run's (hold 0.007116 ns, power 556.177 mW, wire 877,302
um). The pending list that the run read still had the ``flat_timing`` row, which names no sign-off
group; it was taken out after the own checks above passed, and the ``port_budgets`` and
``clock_skew`` rows now give this layout's figures.

Before and after
----------------

=========================== ============== ============= ==============
figure                      top_r10_swap   top_r12_port  top_r13_close
=========================== ============== ============= ==============
verdict                     SIGNOFF OPEN   (partial)     SIGNOFF PASS
func setup SS (ps)          0.0            -5.3          0.0
worst register setup SS     +0.7           -5.3          +9.0
hold FF (ps)                +1.3           -5.6          +7.1
pins over 320 ps at SS      15             0             0
worst slew SS (ps)          413.7          310.0         310.0
flat hold func SS (ps)      -5.4           not run       +1.4
cells                       36,775         36,792        36,796
=========================== ============== ============= ==============

Known repeats (``duplicates --change``): eco_close.tcl's delay-buffer and legalisation code repeats
eco_port.tcl's, whose stage is built; eco_port.tcl was left as it is so that its stage is not run
again.
