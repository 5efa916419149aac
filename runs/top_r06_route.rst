top_r06_route: the top routed and streamed with the signed-off partition
========================================================================

``make NUM_CORES=12 ABSTRACT_SOURCE=6_final upp_top-final`` (commit 3d06f84 for the stages up to
routing; the final stage with commits 711b3b3 and e8d50fb), 12 threads pinned to cores 0 to 11, in
``build/upp_top/orfs``. The top read shard_r10's views, written again with the abstract's new pin
cut-outs; its GDS holds shard_r12_eco's layout.

What changed from top_r05_route
-------------------------------

* The partition's view cuts its M5 obstruction open by 72 nm around each pin (the wide-shape
  spacing), not 24 nm. top_r05_route's first routing pass had left 5,401 M5 spacing violations,
  about two at each of the 2,648 shard pins: a wire on a pin stood 24 nm from a 216 nm wide
  obstruction. Read once on shard_r10's routed DEF: no M5 wire of another net lies in the new
  cut-outs.
* The trunk was balanced to shard_r10's views (insertion 331.4 ps, the mean of the view's shortest
  and longest clock-tree paths) instead of shard_r08's.
* The run went through the project's stages (``flow/common/stage.sh``), so that ``make`` keeps it.

Placement and clock tree
------------------------

Placement met setup after its repair (``worst slack max 0.00``). The trunk's chains::

    [INFO FLW-0874] core_clk trunk: root, 2 repeaters, 2 branches, 4 taps, 8 shard feeds; shard insertion 331.4 ps; ...
    [INFO FLW-0877] clock_delay_0: 7 buffers, registers at 719.7 ps, shard pins plus insertion 710.5 ps
    [INFO FLW-0877] clock_delay_1: 7 buffers, registers at 706.5 ps, shard pins plus insertion 710.5 ps
    [INFO FLW-0877] clock_gate_delay_1: 2 buffers, registers at 725.1 ps, shard pins plus insertion 710.5 ps

The repair after the tree left setup at -18.5 ps (17 endpoints, with the 10 ps margin) and met hold
with 875 hold buffers.

Global and detailed routing
---------------------------

Global routing had no overflow after its first pass (3 min; top_r05 had needed extra rounds)::

    Total         19321050       1526439            7.90%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 960709 um

Its repair inserted 360 hold buffers and left -26.1 ps with the margin (38 endpoints, the worst a
merge output register).

Detailed routing on 12 threads, 2 h 48 min, violations after each pass::

    15689, 2719, 1970, 28, 6, 6, 0

The first pass left 118 M5 spacing violations, against 5,401 in top_r05_route; the rest were in
M1 to M3 in the spine, around the dense rows beside the north shards' pin edge (up to 73% cell
area in 5 um squares, most of it hold buffers). Wire length 877,692 um.

Final stage
-----------

The first final report stopped on the platform's missing M8 and M9 resistance::

    [ERROR PSM-0021] Resistance map constains invalid values.

``flow/upp_top/final_report.tcl`` (PRE_FINAL_REPORT_TCL) gives the two layers the extraction
rules' values. Pointing the top at the ECO's GDS then started the top again from synthesis, since
the platform puts ADDITIONAL_GDS into GDS_FILES, which ORFS lists for every stage. That run was
stopped within two minutes of its synthesis; its netlist had the same 30,650 instances and
connections as the placed one (compared instance by instance). ``flow/common/stage_variables.py``
now fingerprints the GDS variables in the final stage only, and the stamps of the earlier stages
were written again under that rule without running them (their inputs differ only in the GDS
variables). The flow's own drop analysis in the final report read 2.63% (16.6 mV), with the flow's
own supply points, not the bumps.

The final stage took 821 s and wrote the GDS with the eight shard copies from shard_r12_eco.

Sign-off
--------

``signoff run signoff/upp_top.toml -j 11 --record`` (``build/signoff/upp_top``), started on commit
711b3b3 and again, after the first run's structure and crossings failures (8 constant result bits
and 4 reserved header bits not listed; 5,631 crossings not listed), on commit afb3182, whose
entries pass both checks (``build/so_top_xing``). The groups as the second run printed them::

    PASS  lock, size, design, structure (7 of 7), coverage, bench (16 of 16), crossings (8 of 8),
          placement, equiv (6 of 6), grid (9 of 9), corners, macros (11 of 11), gatesim (24 of 24),
          power (4 of 4), rtl (7 of 7), mutants, constrained (19 of 19), exceptions, sdc (21 of 21),
          lvs (7 of 7), routing (6 of 6)
    FAIL  clocks       13 of 16 items passed, 1674 s
            fail port_skew/func/SS/core_clk: 0.051338 ns (at most 0.05), u_counters.narrow_count[184]$_SDFF_PP0_/CLK at 0.6343, mean 0.6857; 1 of 667 port registers over
            fail slew/func/TT: 128.22 ps (at most 60), u_dispatch.lkp_data_east[139]$_DFF_P_/CLK; 52 of 6038 pins over
    FAIL  ir           1 of 3 items passed, 1943 s
            fail drop/VDD: 5.979 % (at most 1.5), 41.9 mV at u_shard7 (718.2, 70.923)
            fail drop/VSS: 7.0446 % (at most 1.5), 49.3 mV at u_shard5 (511.944, 71.307)

Mutants: top 30 of 30, control 18 of 20 (survivors 94 and 98, as before).

The worst slack in the run's own timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``),
read before its slack group had printed:

====== ====== ========= =========
mode   corner setup     hold
====== ====== ========= =========
func   SS     -8.4 ps   -1.2 ps
func   TT     0.0 ps    -8.7 ps
func   FF     +51.4 ps  -20.0 ps
shift  SS     +355.6 ps -1.2 ps
shift  TT     +540.9 ps -8.7 ps
shift  FF     +635.3 ps -20.0 ps
====== ====== ========= =========

Every miss is on the event port's inputs into their first registers (setup ``evt_data[109]``, hold
``evt_data[33]``), both ways at once: the window that the constraints give these inputs, against the
shard register clock that they name as the source, is narrower than the capture clock's spread
over the corners.

The run was stopped after 67 minutes, in its DRC, with 295 of the deck's 673 windows done, so
that the work could land within the session: DRC, slack, electrical, parasitics,
levels and record gave no verdict, and the run has no verdict line. Its figures were not recorded
in ``runs/signoff.csv``.

Own checks
----------

``make -k CHECK_DIR=build/checks_r06 ...`` on the routed databases of both levels (the partition's
from shard_r12_eco, the top's views from it too), one target each, read from their logs.

Passed: SLVT share (top 11.6%, 4,261 of 36,606 cells; partition 6.1%), the partition's
utilization (57.3%), floorplan and scan-chain items, the top's channels (9.70 to 9.74 um, no cells),
port edges, and the sensor keep-out (0 cells inside it; 0 shapes below M7 over it on 37,097 routed
nets).

Failed:

* Flat timing of both levels (each shard copy's SPEF by ``-path``, the SDC's 30 ps uncertainty)::

      FAIL flat timing, func mode, slow corner: setup WNS -29.6 ps, TNS -117.3 ps; hold WNS -19.9 ps, TNS -57.6 ps
      FAIL flat timing, func mode, fast corner: setup WNS 113.0 ps, TNS 0.0 ps; hold WNS -15.1 ps, TNS -117.3 ps
      FAIL flat timing, shift mode, slow corner: setup WNS 838.1 ps, TNS 0.0 ps; hold WNS -3.4 ps, TNS -3.4 ps
      FAIL flat timing, shift mode, fast corner: setup WNS 917.0 ps, TNS 0.0 ps; hold WNS -19.1 ps, TNS -155.8 ps

  The worst setup path runs from the dispatch's east lane register (clocked at 754 ps, behind its
  clock gate's subtree, against the trunk's target of 710.5 ps) through four placement buffers
  (378 ps of wire to the far column) into shard 6's ingress key compare. The worst hold paths are
  the event port's and the header ports' inputs into their first registers (``evt_data[33]`` to
  ``u_event.arrival_data[33]``), timed against the shard clock that the SDC names as their source.
* Clock skew, own limit 30 ps: top core_clk 112.9 ps at SS (93.6 ps FF); partition 134.2 ps SS
  (106.5 ps FF). The west shards' clock pins arrive 40 ps after the east ones' (397 against 358 ps
  at SS): their registers stand 62 to 68 ps after the top's mean, the east shards' 22 to 23 ps. The
  trunk sets its delay chains against the top's registers, not the two branches against each other.
* Port budgets against the shard's eight places, functional mode: 11 of 16 groups over 350 ps
  (worst 659.1 ps, ``ret_valid[0]`` out of shard 6). Shift mode: every group over 4,000 ps (worst
  5,355.8 ps), and shard 0's two ``scan_in`` pins have no timed path in the check (they come from
  the top's ``scan_in`` ports through input buffers).

Picture
-------

``runs/top_r06_route.png``: the spine and the channels' wiring (M2 purple, M3 ochre, M4 teal).
The shard copies are blank: the picture script found no layout for their abstract and drew none.
