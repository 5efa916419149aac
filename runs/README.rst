Runs
====

Each run below decided something about the implementation. Its record, with the tools' own lines,
the diagnosis and the figures before and after, is the file of the same name. Setup figures are at
the slow corner, hold figures at the fast corner, both from ``tools/report_stage.tcl`` on the stage's
database (placement parasitics before global routing, global-route parasitics after). Slack before
the clock tree is with ideal clocks. Every figure on a path through an SRAM rests on the typical-only
SRAM view scaled by the derates of ``flow/upp_shard/upp_shard.sdc`` and is an estimate.

======================== ============ ========= ======= ============ =========== ====== ==================
run                      stage        WNS (ps)  TNS     hold (ps)    overflow    DRC    area
======================== ============ ========= ======= ============ =========== ====== ==================
shard_r01_synth          synthesis    n/a       n/a     n/a          n/a         n/a    13,783 um2, 19,384
                                                                                        cells
shard_r02_place          placement    +40.9     0       -5.5 (no     congestion  n/a    56.1%, 20,295
                                                        repair yet)  1.167                  cells
shard_r03_cts_hold       clock tree   stopped   n/a     out of hold  n/a         n/a    n/a
                                                        buffers
shard_r04_cts_scan_order clock tree   +0.6      0       -0.8         n/a         n/a    60.6%, 27,365
                                                                                        cells
shard_r05_outline        placement    +67.8     0       -11.4 (no    n/a         n/a    56.0%, 24,414
                                                        repair yet)                     cells
shard_r05_outline        clock tree   +0.0      0       +5.8         n/a         n/a    57.6%, 28,665
                                                                                        cells
======================== ============ ========= ======= ============ =========== ====== ==================

The placement congestion is the global placer's weighted routing congestion; overflow and DRC
figures are the global router's overflow and the detailed router's violation count.

``shard_r05_place.png`` shows the placed shard of shard_r05: the SRAMs in grey along the north
edge, LVT cells in blue, RVT in green and SLVT in red, signal pins along the south edge.
