Release 1.0
===========

Release 1.0 hands Tamandua-UPP to chip integration as the top ``upp_top``
with eight copies of the partition ``upp_shard`` and the sensor macro. Both
levels give SIGNOFF PASS on the layouts below. The design is not signed off
in the requirements' sense until one ``make signoff`` from a clean checkout
gives SIGNOFF PASS at both levels with the own checks passing. Commit d582c8a
builds these layouts with ``make signoff``, the top through its six ECO
stages; later commits change the flow.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 27 50 23

   * - item
     - what
     - where
   * - partition layout
     - shard_r13_budgets: shard_r12_eco's routed layout (ECO of commit 580562c on shard_r10_route),
       signed off with the split port budgets
     - ``build/upp_shard/orfs/results/asap7/upp_shard/eco``
   * - partition views
     - LEF and Liberty (SS, TT, FF) of the ECO, and the sign-off views with the derates in the input
       constraints
     - ``build/upp_shard/abstract_eco``, ``build/upp_shard/abstract_signoff``
   * - top layout
     - top_r13_close: six ECO stages on top_r06_route's routed database (runs/README.rst, "The top's
       ECO stages"), the last of commit e1cc51a
     - ``build/upp_top/orfs/results/asap7/upp_top/eco_close``
   * - hand-off views
     - GDS, LEF, Liberty, netlists, SPEF, SDC by level and mode, budget SDC by mode, manifest
       (``make handoff``)
     - ``build/handoff/``
   * - documents
     - specification, interface, partition, shard pipeline and engine, design review, integration
       notes, this note, the run table and records
     - ``doc/``, ``README.md``, ``runs/``

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 36 10 24 12 18

   * - run
     - commit
     - folder
     - time
     - result
   * - ``signoff run signoff/upp_shard.toml -j 3 --record`` (shard_r13_budgets)
     - 53841c6
     - ``build/signoff/upp_shard``
     - 2 h 10 min
     - SIGNOFF PASS, 27 passed
   * - ``signoff run signoff/upp_top.toml -j 12 --record`` (top_r13_close)
     - e1cc51a
     - ``build/so_top_r13_close``
     - 1 h 41 min
     - SIGNOFF PASS, 29 passed
   * - ``make own-checks``
     - e1cc51a
     - ``build/checks_r13_close``
     - 27 min
     - two targets missed (Open)
   * - ``make own-check-flat-*`` (flat timing, every net annotated)
     - c80323b
     - ``build/flat_shift``
     - not recorded
     - func at SS missed (Open), FF and shift pass
   * - ``make own-checks-fails``
     - e1cc51a
     - ``build/checks_r13_close/bad``
     - not recorded
     - every planted fault refused
   * - ``make scan-sim-top`` with ``SCAN_FINAL``
     - e1cc51a
     - ``build/scan_sim_final``
     - not recorded
     - SCAN PASS, 17 chains
   * - ``make signoff`` from a clean checkout
     - none
     - none
     - none
     - not run
   * - ``signoff run signoff/upp_shard.toml --release -j 4``
     - 70c3201
     - ``build/so_rel_shard``
     - 1 h 13 min
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/upp_top.toml --release -j 8``
     - 70c3201
     - ``build/so_rel_top``
     - 2 h 47 min
     - SIGNOFF FAIL on the record check alone: the new outline goal's figure ``die_aspect`` was not in
       runs/signoff.csv; ``--only placement,goals --record`` wrote it (``build/so_rec_top``)
   * - ``signoff run signoff/upp_top.toml --release -j 12``
     - d582c8a
     - ``build/so_rel_top2``
     - 1 h 57 min
     - SIGNOFF PASS, 30 passed
   * - ``make handoff``
     - the release commit
     - ``build/handoff/``
     - 4 min 38 s, and 5 min for the flat timing summary
     - 28 views and ``flat_timing.txt`` in ``manifest.tsv``

The sign-off runs' figures are in the README's table of targets and in
doc/integration.rst. The ``--release`` bars allow nothing open. Their
verdicts are entered as they come, each failing check with the row below that
stands for it, if any.

Open
----

Rows of ``signoff/pending`` and misses of the own checks:

.. list-table::
   :header-rows: 1
   :widths: 27 51 21

   * - item
     - figure
     - source
   * - ``capacity_keys``
     - 15,682 keys at the first rejected insert (seed 1; seeds 2, 3 and 5 gave 14,979, 15,452 and
       15,531) against 16,384. No design change within 64 SRAMs of 256 words adds slots
     - bench, fill
   * - ``sensor_conversion_time``
     - the 160-cycle hold-off after a ``ref_clk`` reset rests on a conversion time of at most 128
       cycles, which the sensor's data sheet does not give
     - chapter Interface, Sensor
   * - ``port_budgets``
     - lookup inputs of shards 6 and 7 use 575.4 and 557.3 ps of 480 ps at top_r13_close. The flow
       still builds the shard with 350 ps each way, and only sign-off applies the split budgets
     - ``own-check-budgets-func``
   * - ``clock_skew``
     - own limit 30 ps, the setup uncertainty, since the requirements give none: partition 134.3 ps
       at SS and 106.5 ps at FF, top 105.0 and 77.7 ps. The west shards' registers 26.6 to 32.5 ps
       after the top's mean at SS, the east ones' 14.0 to 14.9 ps before it: the trunk's west wires
       carry about twice the capacitance of their east twins in the spine's dense west end
     - ``own-check-clocks-*``
   * - ``flat_timing``
     - functional setup at SS misses by 55.8 ps flat (TNS -147.6 ps) on four lookup inputs of
       shards 6 and 7, which sign-off on the partition's views passes by +12.2 ps and more. Every
       net annotated and every endpoint constrained. FF and shift mode pass
     - ``own-check-flat-func-slow``, ``build/flat_shift``

Weaknesses of the sign-off layouts and flow, each with its figure:

.. list-table::
   :header-rows: 1
   :widths: 27 51 21

   * - item
     - figure
     - run
   * - setup margin on the result streams' ready inputs
     - worst register +9.0 ps at SS, ``u_counters.stash_add[0]`` from ``res1_ready`` (+0.7 ps in
       top_r10_swap; which of eco_port's changes gave the 8.3 ps was not traced). Shift hold +1.1 ps
       on ``u_shard2/scan_in[1]`` in the top-alone session, +12.6 ps at sign-off. Hold at FF +7.1 ps
       at worst (``evt_data[82]``). The register that missed by 1.7 ps in top_r09_eco took an SLVT
       flop
     - top_r13_close
   * - the partition's views at the top's sign-off
     - scalar, and written from an ideal edge at each pin, so a slow edge at a shard pin is not
       carried into the top's sign-off. ``u_shard7/lkp_data[9]`` reads +15.8 ps on the view and
       -55.8 ps flat behind a 386 ps edge. The views' hold constraints at the inputs read 3 to 19 ps
       pessimistic for the same reason
     - top_r13_close (integration notes, Flat timing)
   * - rewired port nets
     - the M7 runs of eco_port are not spaced from their neighbours, whose timing was read after the
       route. Eco_port took the clock tree's non-default rule off every net, so the new wires keep
       only the LEF's spacing from the clock wires and the database no longer carries the rule
     - top_r12_port
   * - ECO routes with wires kept
     - three stops on a pin without an access point (DRT-1231, cause unknown). Each pass walks the
       whole die (27 min a pass for six changed nets). A rewiring that kept the other wires left 914
       violations after its first pass, and the router finds the same 902 M1 and M2 markers in the
       unedited sign-off layout. Which nets carry them was not listed
     - top_r07_eco, top_r08_eco, top_r10_swap, top_r13_close
   * - ECO legalisation
     - ``legalize_new`` leaves every cell that was LOCKED before it PLACED. The top's last ECO locks
       the macros and tap cells again. The partition's ECO was not checked for the same effect
       beyond its placement check
     - top_r09_eco
   * - stale stage stamp
     - eco_rewire.tcl changed after its run (the guides compared equal), so the next ``make
       upp_top-eco-port``, ``upp_top-eco-close`` or ``make signoff`` runs eco_rewire again (about 3
       h) and the stages after it. Eco_close.tcl repeats eco_port.tcl's delay-buffer and
       legalisation code
     - top_r11_rewire
   * - ECO data repairs
     - not run on the routed database: the resizer refuses nets made in the database (EST-0104), and
       a global route from the existing wires fails (RSZ-0074)
     - top_r07_eco
   * - stage stamps written again
     - once, without running the stages, when the GDS variables left the fingerprints of the stages
       before the final one. The top's synthesis, run again by mistake, matched the placed netlist
       instance by instance
     - top_r06_route
   * - partition abstract
     - carries M6 only as supply pins, because the global router takes a macro's obstruction as
       blocking the layer above. The top blocks M6 over each shard itself
     - top_r02_place
   * - surviving mutants
     - top 94 and 98, partition 91. Proved unable to change an output (specification, "Surviving
       mutants"), 91 only under the top's credit rules and 98's last step reasoned, not proved. The
       sign-off command counts all three
     - ``formal-survivors``
   * - repeated code
     - the scan stitch at the top repeats part of the partition's (``chain_tail``)
     - ``duplicates``
   * - cell counts
     - partition 23,936 at synthesis against 24,000 planned. Top 36,796 routed against 16,000
     - shard_r13_budgets, top_r13_close
   * - not measured
     - power in shift mode, at SS or FF and with the clocks stopped. Capture at speed with
       ``scan_en`` switching
     - doc/integration.rst
