shard_r08_route: the shard to GDS and its first full sign-off run
===================================================================

The flow of shard_r06 with the power grid's M5 straps every 2.7 um (5.4 um before), taken from
synthesis through detailed routing, fill and GDS on 8 threads (``make upp_shard-final``), then
judged by ``signoff run signoff/upp_shard.toml -j 6 --out build/so_shard_r08``. The RTL is that of
shard_r05 (synthesis unchanged, 24,108 cells).

Flow
----

Clock tree and its repair (``4_1_cts.log``)::

    [INFO RSZ-0046] Found 976 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2197 hold buffers.
    worst slack max 8.53
    worst slack min 5.28

Global routing (``5_1_grt.log``)::

    Total          2326106        563377           24.22%             0 /  0 /  0
    [INFO RSZ-0046] Found 452 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 460 hold buffers.
    [INFO FLW-0009] Clock core_clk slack 10.894

Detailed routing converged in seven passes, 1 h 57 min on 8 threads (``5_2_route.log``)::

    [INFO DRT-0199]   Number of violations = 12924.
    [INFO DRT-0199]   Number of violations = 2456.
    [INFO DRT-0199]   Number of violations = 1844.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The first pass's violations were mostly end-of-line keep-outs and shorts on M2 and spacing on M3,
at the cells' pins; they fell to 34 in the fourth pass. Wire length 324,621 um, 350,931
vias.

====================== ============= ============= ============= =============
figure                 placement     clock tree    global route  sign-off
====================== ============= ============= ============= =============
setup WNS (slow)       +105.2 ps     +8.5 ps       +10.9 ps      -4.8 ps
hold WNS (fast)        -11.6 ps (a)  +5.3 ps                     -3.3 ps
cells                  24,429        27,820        28,300
SLVT share             7.6%          7.2%
utilization            56.0%         57.4%                       57.5%
====================== ============= ============= ============= =============

(a) before hold repair. Placement and clock-tree figures are from ``tools/report_stage.tcl``;
sign-off's with extracted parasitics, 5% derates and propagated clocks.

Sign-off
--------

``SIGNOFF FAIL upp_shard``: 21 checks passed, 7 failed, 6 not applicable. Passed: lock, size,
structure, grid, design, lvs, equiv, parasitics, macros, coverage, corners, crossings, exceptions,
constrained, sdc, placement, bench, power, gatesim, drc, mutants. The DRC deck ran on 60 of the
die's 300 windows, drawn by the run; 34,262 markers lie in 12 rules that stock blocks break too and
are not judged. Its figures::

    setup_slack_ns=-0.004788 hold_slack_ns=-0.00332 power_mw=67.856 ir_drop_pct=0.1724
    clock_latency_ns=0.3757 clock_skew_ns=0.1890 port_skew_ns=0.0566 clock_slew_ps=154.9
    utilisation_pct=57.53 wire_length_um=3.2462e+05 router_violations=0 drc_violations=0

The failures, with the tool's lines:

- routing and ir fail only because their pending rows (``upp_shard:routing``,
  ``upp_shard:ir``) no longer have anything to hold: the router's checker finds no violation, and
  the static drop is 0.17% of VDD (1.2 mV) against the shard's 0.5%. The 2.7 um straps were enough
  at the workload's activity; the 1.01% of shard_r07_grid was an estimate at 0.2 activity and the
  slow corner.
- slack::

      fail setup/func/SS: -0.004788 ns, u_lookup.compare_type_key[16]$_DFF_P_/QN to
        u_lookup.select_stash_payload[2]$_DFF_P_/D; 1 of 11873 endpoints miss
      fail hold/func/FF: -0.00332 ns, u_engine.op_word[26]$_DFFE_PP_/QN to
        u_stash.g_entry[7].session_qos[26]$_DFF_P_/D; 10 of 11873 endpoints miss

  The setup path is the stash compare that shard_r05 named in the RTL (the compare of the
  lookup's type and key against all 16 stash entries and the payload select in one cycle).
- clocks::

      fail port_skew/func/SS/core_clk: 0.056592 ns (at most 0.05), u_stash.g_entry[8].session_qos[22]
        at 0.4323, mean 0.3757; 1 of 589 port registers over
      fail slew/func/TT: 154.91 ps (at most 60), u_engine.write_word[39]$_SDFF_PP0_/CLK; 46 of 5471 pins over

  The slow clock edges are on leaves of gated trees (the engine's write word, its two bucket
  images, the stash entries' key registers, the lookup's payload registers), which the tree builder
  gave one BUFx8 for 12 to 21 sinks spread across the logic band: 161.7 ps at the slow corner on
  the worst pin. Skew across the shard's registers is 189 ps.
- electrical: 58 pins over the cells' 320 ps transition limit at the slow corner, by up to 39 ps,
  for example ``u_ingress.g_storage[5].stored[86]/SI`` (a scan link) and ``place4206/A``.
- rtl::

      fail outputs: 33 of 82 outputs differ from the RTL: ret_data[0], ...
      fail registers: 2136 of 5421 registers' next states differ from the RTL:
        u_lookup.select_slot_payload[1][0], ...
      error macros: 64 of 1112 macro inputs are undecided

  ``points.txt`` lists 28 registers as differing, all of them ``u_lookup.select_slot_payload[1]``,
  2,108 as unmatched (1,760 of them stash entry bits) and the SRAMs' address inputs as undecided.
  ``equiv`` (the final netlist against the synthesized one) passes, and ``gatesim`` runs the bench on
  both netlists and passes, so the difference lies between the RTL and the synthesized netlist as
  this check reads them. The cause is not found yet.
- record: ``runs/signoff.csv`` has no row for the shard yet.

Mutants: 30 of 30 and 19 of 20 control; the survivor is control mutant 91 (an ingress queue entry
rewritten while the queue is full and no lookup arrives), which the top's bench cannot reach, since
the top sends no lookup before every shard reports ``clear_done``.

``shard_r08_route.png`` shows the routed shard: the SRAMs in grey along the north edge, the wires
of the logic band below them.
