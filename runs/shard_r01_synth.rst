shard_r01_synth: first synthesis of the shard
=============================================

The shard's RTL of the first landing, synthesized for the slow corner (ASAP7 SS libraries in LVT, RVT
and SLVT, fakeram_256x128 as a black box) with the adder map emptied, ``SYNTH_ARGS = -noabc`` and
``DFFHQx4`` left out, so that every flop maps to a ``DFFHQN`` with a scan twin.

Yosys's statistics (``reports/.../synth_stat.txt``)::

    19384 1.38E+04 cells
     4358 1.27E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\upp_shard': 13782.597720

======================== ==========
figure                   value
======================== ==========
cells                    19,384 (8 SRAMs)
flops                    4,358
cell area                2,547 um2 without the SRAMs
SRAM area                11,236 um2 (8 x 16.72 x 84.0 um)
SLVT share               14.3% (2,775 of 19,376 cells)
======================== ==========

Outline
-------

Scan adds 0.073 um2 to each flop (``SDFHx1`` against ``DFFHQNx1``), 318 um2 in all. Port buffers,
repair and taps were taken as another 400 um2. At 56% of cells, taps and macros over the core that is
(11,236 + 2,547 + 318 + 400) / 0.56 = 25,900 um2. The core's width is fixed by the SRAM row at
four times a pair pitch of 49.14 um (two SRAMs of 16.72 um and a channel of 15.70 um), 196.56 um. Its
height is 131.76 um, a multiple of both the row height (0.27 um) and the M4 pitch (0.048 um), so that
the SRAMs sit flush with the core's top with their pins on track. The die adds a 2.16 um strip under
the core along the south edge, which keeps the pins clear of the M5 straps: 196.56 x 133.92 um.
