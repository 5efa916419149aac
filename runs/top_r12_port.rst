top_r12_port: the slow port nets rewired with every other wire kept, and delay buffers for their hold
=====================================================================================================

top_r11_rewire (runs/top_r11_rewire.rst) routed the 41 two-pin port nets over 280 ps at SS on M7 and
M6 and every other wire again. The listed nets came out at 86 to 260 ps, but the new route of the
other nets put four port nets over the slew limit and an event input 2.8 ps short of setup, and
three rewired inputs lost 62 to 76 ps of hold slack at FF. The router probe of the same record found
that the ECO routes' spacing markers came from the clock tree's non-default rule. This run keeps
every wire of the sign-off layout eco_swap but those of the listed nets and of new cells, and puts
delay buffers in front of the pins that the rewired inputs reach (``flow/upp_top/eco_port.tcl``,
variant eco_port).

Edits
-----

``make ABSTRACT_SOURCE=6_final NUM_CORES=12 upp_top-eco-port``, its stage command run directly, on
commit 56afe76. The lists: ``upp_top-eco-misses`` (as for eco_swap and eco_rewire) and
``upp_top-eco-port-endpoints``, ``tools/eco_endpoints.tcl`` on eco_rewire's layout in each mode at
SS and FF (the top alone on the partition's sign-off views). Each pin that a listed input reaches
through buffers and gates, short of ``ECO_HOLD_TARGET_PS`` (12 ps) of hold slack at FF there, gets
BUFx2 RVT delay buffers, about 10 ps of hold each, as its setup slack at SS there allows (30 ps a
buffer, 8 ps kept)::

    [INFO FLW-0938] hdr1_data[6] -> u_ingress1.head_data[6]$_DFFE_PP_/D: hold 3.7 ps, setup 80.3 ps, 1 buffers
    [INFO FLW-0938] hdr1_data[6] -> u_ingress1.skid_data[6]$_DFFE_PP_/D: hold -10.2 ps, setup 110.9 ps, 3 buffers
    [INFO FLW-0938] evt_data[91] -> u_event.arrival_data[91]$_DFF_P_/D: hold -3.6 ps, setup 156.1 ps, 2 buffers
    [INFO FLW-0938] scan_in[2] -> u_shard1/scan_in[0]: hold 7.2 ps, setup 300.0 ps, 1 buffers
    [INFO FLW-0938] scan_in[0] -> u_shard0/scan_in[0]: hold 5.1 ps, setup 300.0 ps, 1 buffers
    [INFO FLW-0938] evt_data[84] -> u_event.arrival_data[84]$_DFF_P_/D: hold 3.3 ps, setup 147.2 ps, 1 buffers
    [INFO FLW-0938] evt_data[80] -> u_event.arrival_data[80]$_DFF_P_/D: hold -11.6 ps, setup 170.9 ps, 3 buffers
    [INFO FLW-0938] evt_data[62] -> u_event.arrival_data[62]$_DFF_P_/D: hold 7.8 ps, setup 124.3 ps, 1 buffers
    [INFO FLW-0938] evt_data[118] -> u_event.arrival_data[118]$_DFF_P_/D: hold 7.6 ps, setup 169.9 ps, 1 buffers
    [INFO FLW-0938] evt_data[117] -> u_event.arrival_data[117]$_DFF_P_/D: hold 7.3 ps, setup 144.4 ps, 1 buffers
    [INFO FLW-0938] evt_data[116] -> u_event.arrival_data[116]$_DFF_P_/D: hold 5.3 ps, setup 148.9 ps, 1 buffers
    [INFO FLW-0938] evt_data[104] -> u_event.arrival_data[104]$_DFF_P_/D: hold 10.5 ps, setup 126.7 ps, 1 buffers
    [INFO FLW-0939] 17 delay buffers on the ends of 33 listed inputs
    max displacement            2.8 u
    [INFO FLW-0928] 41 nets rewired on M6 and M7, 29 nets of new or moved cells
    [INFO FLW-0940] non-default rule taken off 329 nets

("setup 300.0" is the script's value for a pin that the setup lists do not name: over 300 ps.) The
listed nets get top_r11_rewire's guides (the same 528 guides: the procedures moved to
``eco_guides.tcl``, and on eco_swap's database they give exactly the guides that eco_rewire's
database stores); the nets of the new cells get guides from M1 to M4 over their cells and one gcell
round them. The macros and tap cells keep their LOCKED status (the legalisation helper sets every
cell that it held PLACED; a dry run of the edits with ``check_placement`` passed). Every other wire
is kept, and the clock tree's rule is taken off for the router.

Route
-----

The detailed router, 12 threads, fillers removed, every other wire kept: 30 / 9 / 18 / 0 violations
after its four passes (the first pass's 30: 17 shorts on M2 to M7, the rest end-of-line and spacing
markers; where they lay was not listed, since the router writes its report every fifth pass)::

    [INFO DRT-0199]   Number of violations = 30.
    Viol/Layer          M2     V2     M3     M4     M6     M7
    EOL                  0      0      1      0      0      0
    Metal Spacing        1      0      1      0      0      0
    Recheck              0      0      1      0      0      0
    Short                6      1      6      1      3      3
    eolKeepOut           3      0      3      0      0      0
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:43:45, elapsed time = 00:53:59, memory = 18654.25 (MB), peak = 22042.93 (MB)
    Total wire length = 877299 um.

No DRT-1231 and none of the 900 or so M1 and M2 spacing markers of the earlier ECO routes that kept
the finished wires: the first ECO route of the top to converge with the other wires kept, in 54 min
against 2 h 44 min for a route of every wire (top_r11_rewire).

The stage took 1 h 18 min with the final report and GDS (``upp_top eco_port: done in 4665 s``).
``top_r12_port.png`` (``make upp_top-picture``'s commands on this variant's database) shows the
rewired M7 runs as top_r11_rewire's picture does.

Timing and slew
---------------

Read as for top_r11_rewire: the top alone on the partition's sign-off views with the variant's
SPEF, one session a mode and corner (``tools/eco_misses.tcl``, and worst slack and its total; no
sign-off run; build/port_check)::

    eco misses: 2 nets over 300 ps, 1 register pins under 3 ps setup slack      (func, SS)
    slew  net20005   310.0        (cell-driven, under the 320 ps limit; 310.0 before)
    slew  net21551   303.3
    setup u_event.arrival_data[107]$_DFF_P_/D   -5.3

    func  SS  setup -5.3   TNS -5.3   hold +12.6  TNS 0
    func  FF  setup +40.4  TNS 0      hold -5.6   TNS -8.0    (arrival_data[97] -5.6, [122] -2.5)
    shift SS  setup +834.6 TNS 0      hold +1.1   TNS 0
    shift FF  setup +907.0 TNS 0      hold -7.7   TNS -12.2   (arrival_data[97] -7.7, [122] -4.6)

The slow edges are mended: no port net is over 300 ps at SS (the 15 pins of top_r10_swap's
sign-off were up to 413.7 ps), and none of top_r11_rewire's four new slow nets appears, since their
wires were kept. Three event inputs now miss by a few ps, none of them a net that the script gave
new buffers:

* ``evt_data[107]`` (not listed, wire unchanged) misses setup at SS by 5.3 ps (+60.5 ps on
  eco_swap): its wire delay went from 42.6 to 91.2 ps, and its net from 17.8 to 40.0 fF, of which
  coupling 0.2 fF before and 34.4 fF now: 17.3 fF to ``evt_data[119]`` and 17.0 fF to
  ``evt_data[121]``, two rewired nets that now run beside it.
* ``evt_data[97]`` (not listed, wire unchanged) misses hold at FF by 5.6 ps in func and 7.7 ps in
  shift (+29.7 ps on eco_swap): its net went from 25.1 to 12.8 fF, its coupling from 16.9 to
  0.6 fF, of which 16.3 fF had been to ``evt_data[104]``, now rewired away from it; its wire delay
  at FF fell from 50.1 to 21.5 ps.
* ``evt_data[122]`` (listed; no buffer, since its hold on eco_rewire's layout was over 12 ps) misses
  hold at FF by 2.5 ps in func and 4.6 ps in shift: its coupling fell from 33.6 to 5.7 fF.

(SPEF figures from the two variants' own extraction; the sign-off's timing, like these sessions,
counts coupling as capacitance to ground.) The clock tree is faster too: ``core_clk``'s port net,
rewired from a slow run to M7, gives the root an edge of 119.5 ps at SS; the input delays' reference
latency fell from 733.4 to 666.4 ps at SS and from 415.5 to 364.0 ps at FF, and the event registers'
clock by about as much (658.3 to 599.4 ps at SS), so the window of the event inputs moved by a few
ps only.

The router also re-routed 316 nets that the script did not touch (386 nets' wires differ from
eco_swap's DEF, against the 41 listed and the 29 of new cells), 171 of them clock nets, while it
cleared its markers round the new wires; their timing is in the figures above.

What the next round needs: the rewired port nets spaced on M7 (a rule with the double spacing for
them, or guides on every other track), so that their neighbours' coupling stays as it was, or else
the neighbours themselves listed; delay buffers for ``evt_data[97]`` and ``[122]``, and
``evt_data[107]``'s setup back (its wire on a track of its own). Each such round costs about 1 h 15 min
(a 54-minute route and the report), then a sign-off run.

Sign-off without its two longest groups
---------------------------------------

``signoff run signoff/upp_top.toml -D layout=eco_port -j 14 --only <every group but drc and routing>``
on commit a31eb33 (a worktree, build folder linked), build/so_top_r12_port, 28 min 43 s::

    FAIL  electrical   13 of 14 items passed, 623 s
            fail pending/*: nothing fails under the pending row upp_top:electrical: remove the row
    FAIL  slack        27 of 30 items passed, 675 s
            fail setup/func/SS: -0.005311 ns (at least 0), evt_data[107] to u_event.arrival_data[107]$_DFF_P_/D; 1 of 14170 endpoints miss, by 0.005311 ns in all
            fail hold/func/FF: -0.005568 ns (at least 0), evt_data[97] to u_event.arrival_data[97]$_DFF_P_/D; 2 of 14168 endpoints miss, by 0.008028 ns in all
            fail hold/shift/FF: -0.005568 ns (at least 0), evt_data[97] to u_event.arrival_data[97]$_DFF_P_/D; 2 of 14168 endpoints miss, by 0.008028 ns in all
    PASS  lvs          7 of 7 items passed, 1205 s
    PASS  clocks       16 of 16 items passed, 1327 s
    PASS  ir           3 of 3 items passed, 1715 s
    SIGNOFF FAIL upp_top (not signed off): 25 passed; failed: slack, electrical; not run: frozen, routing, antenna, drc, rebuilt, faults, record

Every electrical item passes on this layout: the slew misses of top_r10_swap are gone at every
corner, and the group fails only on the pending row that now covers nothing (the committed
pending list is written for the sign-off layout eco_swap). Slack: func setup SS -5.3 ps, TT 0.0
(a latch), FF +40.4 ps; hold SS +12.6, TT +6.4, FF -5.6 ps (TNS -8.0 ps, 2 endpoints); shift setup
SS +354.2, TT +535.2, FF +629.8 ps, hold as func. The sign-off reads shift hold at FF as func's
(-5.6 ps), where the top-alone session above read -7.7 ps. Clock-pin slew 41.6 ps, port skew
46.8 ps, IR 1.23% (8.60 mV) at worst, power 556.2 mW; LVS, clocks, equivalence, gate-level
simulation, bench, coverage, mutants and the rest pass. DRC and routing were not run.

Not run
-------

The sign-off's DRC and routing groups on eco_port (about 1 h 30 min together), and the own checks
on it: the layout misses hold and setup by a few ps (above), and the session had no time left. The top's sign-off layout
stays eco_swap (top_r10_swap, SIGNOFF OPEN on electrical).
