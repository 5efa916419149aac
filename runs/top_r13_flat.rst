top_r13_flat: flat timing of the sign-off layouts with every net annotated
==========================================================================

The commands of ``make own-check-flat-MODE-CORNER CHECK_DIR=build/flat_shift`` in both modes at SS
and FF, on commit c80323b, on top_r13_close (variant ``eco_close``) with shard_r12_eco's layout
(variant ``eco``, signed off as shard_r13_budgets) in each of the eight copies. Functional setup at
SS fails, every other session passes. The time was not recorded.

Cause
-----

The earlier flat check (``build/checks_r13_close``) read the top's SPEF and each copy's SPEF under
its instance path. The top's SPEF ends at each shard pin and the copy's starts at its port, but
OpenSTA looks a driver's parasitics up under its top-level net name, so the copy's part of each of
the 2,063 top nets that reach a shard pin was lost. Those drivers were partly annotated, and 6,043
more had no parasitics at all. The check counted neither.

In shift mode the top's constraints hold ``scan_en`` at 1, and the case value reached the SE pins
of the 625 clock gates. The kit's gate has an unconditional rising CLK to GCLK arc and a
conditional one on the same pins (ENA + !ENA * SE), and OpenSTA drops the first once SE is held.
Every register behind a gate lost its clock. A ``check_setup`` in a flat session of shift mode at
SS (extracted) listed them::

    Warning: There are 62810 unconstrained endpoints.
      reg_rdata[0]
      ...
      u_regport.access_addr[6]$_DFF_P_/SI
      ...

They were 43,633 scan inputs, 13,052 data inputs, 6,080 SRAM write-data pins and 45 output ports.
The shift figures of the earlier check came from the paths that were left, the worst at SS on
``core_rst_n``'s 1.0 ns bound, and no path through a shard's scan pins was timed.

Fix
---

``tools/join_spef.tcl`` writes one SPEF of the top in which each net that reaches a shard pin takes
the copy's port net under its instance path, and a shard SPEF without its port nets. In shift mode
``tools/load_flat.tcl`` sets ``scan_en``'s case value on every pin that it reaches through buffers
but the gates' SE pins, so the scan flops shift and the gates pass both clock edges, as they do
with SE at 1. The check now fails on any driver that is unannotated or partly annotated and
reaches a load, and on any unconstrained endpoint::

    parasitics: 6043 drivers unannotated, 0 partly annotated; 6043 excused, since they reach no load:
      2048 fakeram_256x128
      755 BUFx8_ASAP7_75t_L
      ...
      4 port
    unconstrained endpoints: 0; 0 excused as D pins of clocked scan flops with SE held at 1; 0 left, by pin:

The 6,043 are 3,964 outputs of clock-tree load cells, 2,048 unused SRAM read bits, 27 clock buffers
without sinks and 4 unread input ports. Each new check refuses a planted fault. A joined SPEF
without net ``net20529`` gives ``unannotated: place20530/Y`` and ``unannotated drivers 1``, and
the gates' SE held again (``tests/cases/bad_flat_gates.sdc``) gives 62,828 unconstrained endpoints,
137 excused.

Result
------

::

    FAIL flat timing, func mode, slow corner: setup WNS -55.8 ps, TNS -147.6 ps; hold WNS 23.7 ps, TNS 0.0 ps; ...
    PASS flat timing, func mode, fast corner: setup WNS 5.0 ps, TNS 0.0 ps; hold WNS 7.2 ps, TNS 0.0 ps; ...
    PASS flat timing, shift mode, slow corner: setup WNS 354.2 ps, TNS 0.0 ps; hold WNS 23.7 ps, TNS 0.0 ps; ...
    PASS flat timing, shift mode, fast corner: setup WNS 629.8 ps, TNS 0.0 ps; hold WNS 7.2 ps, TNS 0.0 ps; ...

============================== =================================== ============================ ===================
item                           before (``build/checks_r13_close``) after (``build/flat_shift``) sign-off, top alone
============================== =================================== ============================ ===================
drivers unannotated, partly    6,043, 2,063, not counted           0, 0 (6,043 without a load)
unconstrained endpoints, shift 62,810 (extracted), not counted     0
func SS setup WNS, TNS         0.0, 0.0 ps (``scan_lockup_14``)    -55.8, -147.6 ps             0.0 ps
func SS hold WNS               +1.4 ps (``evt_data[82]``)          +23.7 ps (``scan_in[5]``)    +12.6 ps
func FF setup, hold WNS        +102.1, +5.7 ps                     +5.0, +7.2 ps                +40.4, +7.1 ps
shift SS setup, hold WNS       +834.6, +15.6 ps                    +354.2, +23.7 ps             +354.2, +12.6 ps
shift FF setup, hold WNS       +907.0, +7.3 ps                     +629.8, +7.2 ps              +629.8, +7.1 ps
verdict                        PASS in all four                    FAIL func SS                 SIGNOFF PASS
============================== =================================== ============================ ===================

The four failing endpoints are lookup lanes into the east shards, the worst::

    Startpoint: u_dispatch.lkp_data_east[9]$_DFF_P_
    Endpoint: u_shard7/u_ingress.g_lane[0].repeat_key$_DFF_P_
      66.0 1059.0 v place20123/Y (BUFx4f_ASAP7_75t_SL)
     222.0 1281.0 v u_shard7/hold6783/Y (BUFx2_ASAP7_75t_R)
      39.6 1320.6 v u_shard7/input377/Y (BUFx2_ASAP7_75t_L)
            -55.8   slack (VIOLATED)

The 222.0 ps are 127.9 ps of wire to the pin, as on the partition's views, and 94.1 ps of the hold
buffer behind a 386 ps edge. The view's scalar setup constraint at the pin was written from an
ideal edge and leaves that cost out, so sign-off reads +15.8 ps there. The other three are
``u_shard6/lkp_data[63]`` (-37.1 ps), ``u_shard7/lkp_data[59]`` (-30.3 ps) and
``u_shard6/lkp_data[76]`` (-24.4 ps). The miss stands in ``signoff/pending`` as ``flat_timing``.
The comparison with the views pin by pin is in the integration notes (Flat timing).

Shift setup now gives sign-off's figures, on the register port's 1.0 ns bound from
``u_regport.access_addr[6]``, whose flop had no clock before. Hold at SS moved from ``evt_data[82]``
(+1.4 ps, now +27.3 ps) to ``scan_in[5]`` into ``u_shard2``. The input delays count from the mean clock
arrival at the registers, which the path reports take at
``u_shard4/u_stash.g_entry[6].session_qos[13]``, and the annotated shard clock nets move it from
563.9 to 589.7 ps at SS. Paths from the input ports gain about that much hold and lose about that
much setup.

Not checked
-----------

``flat_func_fast.log`` was written by an earlier revision of ``tools/flat_timing.tcl``. It differs
from the other three logs in the wording of the line on excused D pins, which excuses nothing in
functional mode. Whether the revisions differ elsewhere was not checked, and the session was not
run again. The run of
``make own-checks-fails`` (``build/flat_shift/checks_fails.log``) refused the missing SPEF, the slow
buffers and the lost net, and stopped on a quoting error in the gates' pattern. The gates' case was
then run by hand with the command that make printed for it, and refused. The target was not run again to its end.
The other own checks were not run again. Flat timing does not run at TT. Why functional setup at
FF reads +5.0 ps flat against +40.4 ps at sign-off on the same path (``u_shard6/scan_out[0]`` to
``scan_lockup_12``), and why hold out of the scan pins reads 2.8 to 38.9 ps higher flat, was not
traced.
