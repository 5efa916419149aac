Runs
====

Each run below decided something about the implementation. Its record, with the tools' own lines,
the diagnosis and the figures before and after, is the file of the same name. Setup figures are at
the slow corner, hold figures at the fast corner, both from ``tools/report_stage.tcl`` on the stage's
database (placement parasitics before global routing, global-route parasitics after). Slack before
the clock tree is with ideal clocks. Every figure on a path through an SRAM rests on the typical-only
SRAM view scaled by the derates of ``flow/upp_shard/upp_shard.sdc`` and is an estimate.

======================== ============== ======== === ========= ========= ========= ========== ======
run                      stage          WNS (ps) TNS hold (ps) overflow  DRC       area       cells
======================== ============== ======== === ========= ========= ========= ========== ======
shard_r01_synth          synthesis                                                 13,783 um2 19,384
shard_r02_place          placement      +40.9    0   -5.5 (a)  1.167 (b)           56.1%      20,295
shard_r03_cts_hold       clock tree     stopped      no repair
shard_r04_cts_scan_order clock tree     +0.6     0   -0.8                          60.6%      27,365
shard_r05_outline        placement      +67.8    0   -11.4 (a)                     56.0%      24,414
shard_r05_outline        clock tree     +0.0     0   +5.8                          57.6%      28,665
shard_r06_route          clock tree     +12.3    0   +5.8                          57.6%      28,685
shard_r06_route          global route   +0.5     0   +6.0      0                   57.7%      28,894
shard_r06_route          detailed route                                  1,713 (c)
shard_r07_grid           power grid
======================== ============== ======== === ========= ========= ========= ========== ======

(a) before hold repair, which follows the clock tree. (b) the global placer's weighted routing
congestion. (c) the detailed router's violations after its second pass, still running.
shard_r07_grid measured static drop rather than timing: 2.73% with M5 straps every 5.4 um, 0.55%
with straps every 1.35 um, against the shard's 0.5%.

``shard_r05_place.png`` shows the placed shard of shard_r05: the SRAMs in grey along the north
edge, LVT cells in blue, RVT in green and SLVT in red, signal pins along the south edge.
