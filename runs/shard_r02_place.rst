shard_r02_place: first placement of the shard
=============================================

The RTL of shard_r01_synth, taken through the floorplan (``flow/upp_shard/floorplan.tcl``), the scan
swap, global placement with the scan stitch, repair and detailed placement, on 8 threads.

A first attempt stopped in the stitch, because ORFS erases the variables of other stages before
global placement::

    source flow/common/scan_stitch.tcl
    Error: global_place.tcl, 78 can't read "::env(MIN_BUF_CELL_AND_PORTS)": no such variable

The scan input buffer is now named by ``SCAN_BUFFER``, a variable of the project's own. The second
attempt placed the design::

    [INFO FLW-0820] scan chain 0: 2179 flops
    [INFO FLW-0820] scan chain 1: 2179 flops
    [INFO GPL-1005] Routability final weighted congestion: 1.1670
    Design area 14521 um^2 56% utilization.

Timing with ideal clocks and placement parasitics (``tools/report_stage.tcl``), slow corner setup
and fast corner hold:

============================ ============================================
figure                       value
============================ ============================================
setup WNS, TNS (slow)        +40.9 ps, 0
hold WNS (fast, no repair)   -5.5 ps
utilization                  56.1% of 25,899 um2
cells                        20,295 (LVT 7,028, RVT 11,513, SLVT 1,754)
SLVT share                   8.6%
scan chains                  2 x 2,179 flops
============================ ============================================

The worst setup path is the lookup issue into the SRAM enables, 879 ps of the 920 ps available::

    Startpoint: u_ingress.g_lane[1].data[7]$_DFF_P_
    Endpoint: g_sram[7].u_sram.u_ram (ce_in)
    94.1 QN, then INVx1, OAI22x1, OR4x1, OR4x1, OR5x1, OA211x2, NOR3x1, OR2x2 (fanout 25), AND4x1,
    BUFx2, INVx2, BUFx24 (fanout 4)
    879.1 data arrival time, 920.0 required, 40.9 slack

Thirteen cells lie between the lane register and the four SRAM enables of a subtable. The RTL was
still changing, so this path was reported to its author rather than repaired.
