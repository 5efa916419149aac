shard_r11_eco: clock leaves split on shard_r10's routed database
================================================================

``make upp_shard-eco`` (``flow/upp_shard/eco.tcl``, commit 103efa5) on shard_r10's 6_final, 8
threads, as the variant ``eco``, judged by ``signoff run signoff/upp_shard.toml -D layout=eco -j 6
--record --out build/so_shard_r11``. Its result is not the sign-off layout: the partition stays on
shard_r10.

Attempts before this run
------------------------

Two versions that also repaired data paths were rehearsed on shard_r10's global-route database
(``build/scratch/eco3``) and on its routed database:

* Repairs in the same session as the clock splits stopped::

      [ERROR EST-0104] inconsistent parasitics state

  since the buffers were made in the database (the resizer's ``insert_buffer`` had crashed in its
  legalizer, ``dpl::Opendp::pointOffMacro``, on a group of one sink).
* With the repairs in a second session, the rehearsal on the global-route database closed setup
  (+14.1 ps) and hold (+12.0 ps) against the global route's estimate, but on the routed database
  the global route built from the existing wires failed::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin '_35268_/Y' and net '_16355_' at grid (96045, 24795): found route to 1 pins, expected 4

Since shard_r10 had met setup (+16.2 ps) and hold (+4.5 ps) at sign-off, the ECO was cut down to
the clock splits alone.

The run
-------

The global-route estimate before the edits::

    [INFO FLW-0870] before: setup 10.5 ps, hold -16.0 ps, slew misses 0

Each clock net whose worst sink edge exceeded 55 ps at the slow corner kept the sinks within 20 um
of its driver; the rest went in groups, each around the farthest sink left, to a new buffer of the
driver's size at the group's centre::

    [INFO FLW-0871] clknet_3_6__leaf_u_engine.u_write_gate.gated_clk: worst sink slew 273.0 ps, 7 sinks, 1 groups moved to buffers of their own
    [INFO FLW-0871] clknet_1_0__leaf_core_clk: worst sink slew 89.8 ps, 3 sinks, 3 groups moved to buffers of their own
    [INFO FLW-0872] 29 clock leaves split, 49 buffers
    [INFO FLW-0873] 78 nets routed again

Detailed routing of the changed nets passed through every tile, five passes, 1,067, 417, 418, 3
and 0 violations; with the final report and GDS the stage took 96 minutes on a loaded machine.

Sign-off
--------

``SIGNOFF FAIL upp_shard``: 25 checks passed (among them electrical, routing with 0 router
violations, DRC 0 on 60 windows, LVS, IR 0.23%, power 67.8 mW, rtl, gatesim, mutants), slack
failed and clocks stayed open. From ``build/so_shard_r11`` (worst paths in
``timing/func/CORNER``)::

    OPEN  clocks       9 of 10 items passed, 768 s
            fail port_skew/func/SS/core_clk: 0.065026 ns (at most 0.05), u_engine.g_op_entry[1].stored[7]$_DFF_P_/CLK at 0.4511, mean 0.3861; 24 of 589 port registers over
    FAIL  slack        32 of 36 items passed, 370 s
            fail hold/func/TT: -0.001561 ns (at least 0), u_engine.g_op_entry[3].stored[47]$_DFF_P_/QN to u_engine.g_op_entry[3].stored[70]$_DFF_P_/SI; 3 of 11873 endpoints miss
            fail hold/func/FF: -0.007143 ns (at least 0), u_engine.op_word[45]$_DFFE_PP_/QN to u_engine.write_word[45]$_SDFF_PP0_/D; 50 of 11873 endpoints miss
    PASS  electrical   13 of 13 items passed, 369 s
    PASS  routing      5 of 5 items passed, 525 s

====================================== ============ ============
figure                                 shard_r10    shard_r11
====================================== ============ ============
clock-pin slew at TT, pins over 60 ps  66 (207.1)   0
port-register skew                     42.0 ps      65.0 ps (24 registers over 50)
setup WNS, func, SS                    +16.2 ps     +28.4 ps
hold WNS, func, FF                     +4.5 ps      -7.1 ps (50 endpoints)
hold WNS, func, TT                     +13.7 ps     -1.6 ps (3 endpoints)
====================================== ============ ============

The worst hold path after the ECO shows the cause: the capturing write-word register's clock now
passes ``eco_clock_split_7`` (ahead of the write gate) and ``eco_clock_split_27`` (its leaf), two
new stages, while the launching register's does not.

Diagnosis
---------

The split treated every clock net alike. Three of the 29 nets were not leaves but branches
(``clknet_1_0__leaf_core_clk`` with three sinks, the nets ahead of the engine's write gate and of
the image gates), and a buffer there delays a whole subtree: the operation queue's registers,
which are port registers, now arrive 65.0 ps after the mean, and the write word's registers, one
stage later than the registers that feed them, miss hold by up to 7.1 ps at FF. A next round
would split only nets whose sinks are all registers, and repair hold on the paths into moved
sinks; each round costs a full pass of the detailed router, about 90 minutes here.
