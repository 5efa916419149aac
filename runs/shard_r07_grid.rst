shard_r07_grid: power grid against the shard's 0.5% of static drop
==================================================================

The first grid (M1 and M2 rails, M5 and M6 straps every 5.4 um, as in the platform) was measured on
the clock tree database of shard_r06 with ``analyze_power_grid``, fed over the whole M6 layer (the
block's pins), at the slow corner (0.63 V) with an input activity of 0.2 and 5 mW for each SRAM
(``set_pdnsim_inst_power``). Power was 71.5 mW in all::

    Worstcase IR drop: 1.72e-02 V
    Percentage drop  : 2.73 %

The worst nodes are M1 rails of the logic band at x 62 to 69 um, y 31 um, between two M5 straps; the
SRAMs are not among the 846 nodes below 0.5%. The drop is in the 18 nm rails, so the distance to the
next strap sets it. The same database with its grid ripped up and rebuilt with closer M5 straps:

================ =============== ================
M5 strap pitch   worst drop      average drop
================ =============== ================
5.4 um           17.2 mV (2.73%) 0.55 mV
2.7 um           6.4 mV (1.01%)  0.20 mV
1.35 um          3.5 mV (0.55%)  0.10 mV
================ =============== ================

A pitch of 1.35 um was set in ``flow/upp_shard/pdn.tcl`` for this trial and is not committed yet,
because it has not been through placement and CI; the committed grid keeps 5.4 um. That pitch takes 23% of the M5 tracks,
where routing used 10% of them in shard_r06. The estimate is still over the 0.5% share, and rests on
an assumed activity; sign-off's figure uses the workload's activity at the typical corner. The
denser grid has been built at the floorplan but not yet placed and routed.
