top_r11_rewire: the slow port nets routed again on M7 and M6, with every other wire
===================================================================================

top_r10_swap, the top's sign-off layout, is open in one group: 15 pins over the 320 ps slew limit
at SS, each the first cell of a two-pin port net of about 145 um whose long run the global route put
on M3, M5 or M2 (runs/top_r10_swap.rst). This run gives the 41 two-pin port nets over 280 ps at SS
new guides on M7 and M6 and routes every signal wire of the top again (``flow/upp_top/eco_rewire.tcl``,
variant eco_rewire, from eco_swap's database), the form that converged for top_r09_eco.

Run
---

``make ABSTRACT_SOURCE=6_final NUM_CORES=14 upp_top-eco-rewire``, its stage command run directly
(the lists of ``upp_top-eco-misses`` were in place), on commit a0f6e60::

    [INFO FLW-0927] evt_data[123]: rewired from (211.4, 403.3) to (213.5, 258.5)
    ...
    [INFO FLW-0928] 41 nets rewired on M6 and M7
    [INFO FLW-0876] 37222 signal wires removed

The 41 nets are the 40 listed in the script's log above plus ``core_clk``'s port net (port to the
root buffer, 119.5 ps at SS after). Eleven listed nets that are not two-pin port nets were left.
The detailed router, 14 threads, counted 15,859 / 2,658 / 1,976 / 27 / 14 / 14 / 0 violations after
its seven passes (top_r09_eco: 15,719 / 2,694 / 1,899 / 44 / 3 / 2 / 2 / 0). The 14 left after the
fourth pass were a knot of the merge station's tag clock nets at (243, 227) um and five single
markers::

    [INFO DRT-0267] cpu time = 31:41:10, elapsed time = 02:43:50, memory = 19718.27 (MB), peak = 25468.91 (MB)
    Total wire length = 877330 um.
    upp_top eco_rewire: done in 11186 s

No DRT-1231. The stage took 3 h 06 min with the final report and GDS. After the run, only the
script's header comment was changed (it now says what the run gave); the stage's stamp therefore
no longer matches, and a later ``make upp_top-eco-rewire`` runs it again.

``top_r11_rewire.png`` (``make upp_top-picture``'s commands on this variant's database) shows the
rewired nets' M7 runs from the north edge down to the spine, in the channel between shards 0 and 2
and at the register port (x about 415 um).

Timing and slew after the route
-------------------------------

Read with the sessions of ``tools/eco_misses.tcl`` (the top alone on the partition's sign-off views,
the layout's own SPEF, one mode and corner a session; these reproduced sign-off's slacks on
top_r09_eco), build/rw_check. No sign-off run was made on this layout.

Slew at SS, the 41 rewired nets: 86.1 to 260.2 ps (``evt_data[123]``, 413.7 ps before, 251.4 ps now;
``hdr1_data[6]`` 86.1 ps). But the new route of the other nets put four port nets over the limit
that were under 280 ps before::

    slew  scan_in[3]     322.1      M5 142.7 um
    slew  scan_in[15]    322.8      M5 143.0 um
    slew  scan_in[10]    323.6      M5 143.3 um
    slew  evt_data[109]  386.3      M3 144.5 um
    (and under the limit: evt_data[12] 316.3, M5 143.4 um; reg_wdata[20] 304.6, M5 142.3 um)

(layer lengths from the variant's DEF, wires only). The router follows the guides, and the global
route of top_r06_route chose these layers; the script draws new guides only for the nets it lists.

Hold at FF, func: three of the rewired inputs now miss::

    HOLD evt_data[80]     -9.8 ps   (52.6 ps on eco_vt, before the rewiring)
    HOLD hdr1_data[6]     -8.4 ps   (67.6 ps)
    HOLD evt_data[91]     -1.8 ps   (66.4 ps)
    (next: evt_data[84] +5.2, scan_in[0] +6.9, evt_data[116] +7.1, scan_in[2] +9.0)

Their hold slack fell by 62 to 76 ps: on M7 (M6 for ``hdr1_data[6]``) the port wire's delay at FF is
21 to 27 ps (``evt_data[80]``: 27.0 ps, slew 64.7 ps at the pin), where the slow edge on M3 or M5
had delayed them far more. The check made before the run read the hold margins of the listed nets
(45 ps and more at FF) and took them as enough; it did not estimate how much of each arrival the
slow edge had been. ``evt_data[80]``'s path already holds two hold buffers and the input
buffer.

Setup at SS, func: ``evt_data[107]`` into ``u_event.arrival_data[107]`` misses by 2.8 ps (it was
not rewired; its wire is on M7). The path is the input delay of 550 ps, 91.2 ps of wire and six
BUFx2 hold buffers (187 ps); the register's clock arrives 63.6 ps before the input delay's
reference at SS, while at FF ``u_event.arrival_data[80]``'s clock arrives 74.8 ps after it (its hold
path above). The event inputs
have a window of a few ps between setup at SS and hold at FF. Its net reads 40.6 fF here; in
top_r12_port, where its wire is unchanged from eco_swap's, the same net reads 40.0 fF against
17.8 fF on eco_swap, of which 34.4 fF is coupling to two rewired neighbours (runs/top_r12_port.rst).
The same cause is likely here; its coupling on this layout was not read. Shift mode has no register under 3 ps.

Worst slacks and their totals, one session a mode and corner (SS as sign-off's slow corner, FF
as its fast)::

    func  SS  setup -2.8  TNS -2.8   hold +15.2  TNS 0
    func  FF  setup +39.6 TNS 0      hold -9.8   TNS -20.0
    shift SS  setup +835.0 TNS 0     hold +0.3   TNS 0
    shift FF  setup +907.2 TNS 0     hold -11.6  TNS -28.6   (arrival_data[80], skid_data[6] -10.2,
                                                              arrival_data[91] -3.6, [100] -1.8, [82] -1.4)

(top_r10_swap at sign-off: func setup SS 0.0, hold FF +1.3 ps.) In shift mode the same three inputs
lead, and two more event inputs miss by under 2 ps.

Verdict
-------

This layout is not the top's sign-off layout: it would trade 15 slow pins for 4, and add a hold miss
of 9.8 ps and a setup miss of 2.8 ps. The top's sign-off layout stays eco_swap (top_r10_swap,
SIGNOFF OPEN on electrical). ``make signoff`` does not build eco_rewire.

What the next round needs, from these figures:

* new guides on M7 or M6 for every two-pin port net over about 130 um, not only the slow ones, so
  that no long port net is left to the global route's layers;
* a delay buffer, placed before the route, on each input that the rewiring speeds past its hold
  margin at FF (the table above gives the loss: 62 to 76 ps of slack for a net leaving M3, M5 or M2);
* the event inputs' window between setup at SS and hold at FF, which rests on the arrival of the
  event registers' clock against the input delay's reference (own skew check: the top's registers
  spread 104.9 ps at SS).

Each round of this kind costs a full route (about 3 h on 14 threads) and a sign-off run (about
1 h 35 min on 12 cores).

Router probe without the clock tree's rule
------------------------------------------

The ECO routes that kept the finished wires (top_r07_eco, top_r08_eco, the first form of the
rewiring) and the probe on the sign-off layout with no edit all met about 900 M1 and M2 spacing
markers in their first pass, 882 of them on clock nets in top_r08_eco's count. The clock tree's
nets carry the tree builder's non-default rules (329 nets, CTS_NDR_*, M2 width 18 nm and spacing
36 nm, twice the LEF's). ``tools/drt_eco_probe.tcl`` now takes those rules off every net when
PROBE_CLEAR_NDR=1, and ran so on the same database as before (eco_swap's 6_1_fill.odb, fillers
removed, every wire kept, 14 threads; build/drt_probe_ndr)::

    probe: non-default rule taken off 329 nets
        Completing 10% with 0 violations.          (with the rule: 279)
        Completing 50% with 0 violations.          (with the rule: 571)
    [INFO DRT-0199]   Number of violations = 0.    (with the rule: 905)
    [INFO DRT-0267] cpu time = 04:40:37, elapsed time = 00:26:34, memory = 17551.28 (MB), peak = 21277.17 (MB)
    Total wire length = 877548 um.

Its marker report is empty. So the markers of every ECO route so far came from the router holding
the finished clock wires and their neighbours to the rule's double spacing, which the wires as
routed do not keep everywhere, as a router in a fresh session reads them; they keep the LEF's
spacing, which sign-off's routing and DRC groups judge. Why the first session's own route left them
so was not found. A session that takes the rule off can route an ECO and keep every other wire, at
the cost of the rule's spacing around the new wires only (eco_port.tcl, top_r12_port).

Not run
-------

A sign-off run on eco_rewire; the own checks on it; a second round with the changes above.
