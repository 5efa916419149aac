Integration notes
=================

Chip integration receives Tamandua-UPP as one hard macro, ``upp_top``, which
holds eight copies of the partition ``upp_shard`` and the sensor
``pvt_sensor``. The chip carries two copies of the macro. This chapter gives
what the chip must know to place, supply, clock, reset, test and time it.
The function at the ports is specified in the chapter Interface and the plan
of the block in the chapter Specification.

Unless a row names another run, layout figures are from top_r13_close, the
top's sign-off layout (variant ``eco_close``, commit e1cc51a), and its
sign-off run ``signoff run signoff/upp_top.toml`` (``build/so_top_r13_close``,
SIGNOFF PASS). Partition figures are from shard_r13_budgets, shard_r12_eco's
layout signed off with the split port budgets (SIGNOFF PASS). Figures of the
project's own checks are from ``make own-checks`` on the same layouts
(``build/checks_r13_close``), but those of flat timing are from its corrected
run (``build/flat_shift``, section Flat timing). Some figures were read from
those layouts and runs in short sessions outside the flow, whose scripts are
not kept in the repository. They are marked as extracted. Figures on SRAM paths rest on
the typical-only SRAM view, and power and IR figures count the SRAM and
sensor views as given, so both are estimates.

The design is not signed off in the requirements' sense. The layouts behind
these figures were built stage by stage, with six ECO stages on the top, one
``make signoff`` from a clean checkout has not yet given SIGNOFF PASS, and
flat timing misses functional setup at SS on four lookup lanes.

Outline
-------

The macro is 817.56 x 403.38 um (329,787 um², 2.03:1) with its origin at the
lower left corner, and a core of 815.40 x 401.22 um inside a 1.08 um margin.
The outline follows from the partition's size in its LEF, 196.56 x 140.40
um: four shards and three channels of 9.72 um across, two shards and the
120.42 um spine up. The derivation is in the chapter Specification
(Floorplan, Outlines at RTL freeze).

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 40 20

   * - instance
     - master
     - orientation
     - lower left, upper right (um)
     - place
   * - ``u_shard0``, ``u_shard1``
     - ``upp_shard``
     - N, FS
     - (1.104, 261.900), (197.664, 402.300); (1.104, 1.080), (197.664, 141.480)
     - column 0
   * - ``u_shard2``, ``u_shard3``
     - ``upp_shard``
     - N, FS
     - (207.360, 261.900), (403.920, 402.300); (207.360, 1.080), (403.920, 141.480)
     - column 1
   * - ``u_shard4``, ``u_shard5``
     - ``upp_shard``
     - N, FS
     - (413.664, 261.900), (610.224, 402.300); (413.664, 1.080), (610.224, 141.480)
     - column 2
   * - ``u_shard6``, ``u_shard7``
     - ``upp_shard``
     - N, FS
     - (619.920, 261.900), (816.480, 402.300); (619.920, 1.080), (816.480, 141.480)
     - column 3
   * - ``u_sensor``
     - ``pvt_sensor``
     - N
     - (393.792, 186.690), (423.792, 216.690)
     - spine centre

Even shards form the north row and odd shards the south row, which is
mirrored so that every shard's pin edge faces the spine. The spine lies
between y = 141.48 and 261.90 um. The channels measure 9.70, 9.74 and 9.70
um (``own-check-top-floorplan``) and hold no cells. Signals are routed on M2
to M7 and the supply grid uses M7 to M9, so the block takes every layer up to
M9 over its whole outline. The chip reaches it only through its pins and
bumps.

Pins
----

The signal pins stand on two edges. The west groups are placed by
``flow/upp_top/pins.tcl`` from the shard and channel positions; the north
pins are placed before them, fixed, by ``flow/upp_top/north_pins.tcl`` on
every second free track of M7 anywhere or of M5 above the channels, off the
supply straps. Each group keeps its order along the edge. The positions
below were extracted from the pins of run r15's top (its global-route
database; pins do not move after the floorplan) in one OpenROAD session.
West pins are 0.084 x 0.024 um shapes on M4 at a pitch of 0.096 um; north
pins are 0.024 x 0.084 um shapes on M5 or 0.032 x 0.070 um shapes on M7, and
a group over a channel alternates the two layers.

.. list-table::
   :header-rows: 1
   :widths: 14 42 8 8 16 12

   * - group
     - ports, in order
     - edge
     - layer
     - span (um)
     - order
   * - stream 1
     - ``hdr1_valid``, ``hdr1_ready``, ``hdr1_data[0:79]``, ``res1_valid``,
       ``res1_ready``, ``res1_data[0:47]``
     - west
     - M4
     - y 187.452 to 200.028
     - south to north
   * - stream 0
     - the same ports of stream 0
     - west
     - M4
     - y 205.020 to 217.596
     - south to north
   * - event link
     - ``evt_valid``, ``evt_data[0:127]``, ``evt_resync``, ``evt_credit``,
       ``evt_link_up``
     - north
     - M5, M7
     - x 198.492 to 206.544
     - west to east
   * - register port, clocks, resets
     - ``reg_req``, ``reg_write``, ``reg_addr[0:7]``, ``reg_wdata[0:31]``,
       ``core_rst_n``, ``core_clk``, ``ref_clk``, ``ref_rst_n``, ``reg_ack``,
       ``reg_error``, ``reg_rdata[0:31]``, ``scan_en``, ``scan_in[16]``,
       ``scan_out[16]``
     - north
     - M5, M7
     - x 406.236 to 411.280
     - west to east
   * - scan, column 0
     - ``scan_in[0:3]``, ``scan_out[0:3]``
     - north
     - M7
     - x 193.744 to 194.640
     - west to east
   * - scan, column 1
     - ``scan_in[4:7]``, ``scan_out[4:7]``
     - north
     - M7
     - x 400.016 to 400.912
     - west to east
   * - scan, column 2
     - ``scan_in[8:11]``, ``scan_out[8:11]``
     - north
     - M7
     - x 606.288 to 607.184
     - west to east
   * - scan, column 3
     - ``scan_in[12:15]``, ``scan_out[12:15]``
     - north
     - M7
     - x 812.304 to 813.840
     - west to east

That is 264 pins on the west edge and 247 on the north edge, and none
elsewhere (``own-check-top-floorplan``). A bus's bit 0 is its westmost or
southmost pin. The spine's centre line is y = 201.69 um, so stream 0 stands
north of it and stream 1 south. The event link stands over the channel
between columns 0 and 1 (x = 197.66 to 207.36 um), the register group over
the centre channel (x = 403.92 to 413.66 um), and each scan group above the
scan pins of the two shards of its column.

Bumps and supplies
------------------

The block has three supply nets: ``VDD`` and ``VSS`` at core voltage, and the
sensor's own ``VDD_SNS`` at core voltage, whose ground is the common ``VSS``.
Every bump is a pin on M9, placed by ``flow/upp_top/bumps.tcl`` and widened
to a 16 um pad by the bump grid (``flow/upp_top/bump_grid.tcl``). The grid
under the bumps is described in the chapter Specification (Power).

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - net
     - bumps
     - centres (um)
     - pin
   * - ``VDD``
     - 200
     - x = 28.79 + 40 i (i = 0 to 19), y = 21.69 + 40 j (j = 0 to 9), with the
       four nearest the sensor are moved 1.25 um away from it in y
     - three 4 x 16 um shapes on the M9 straps under a 16 um pad
   * - ``VSS``
     - 178
     - x = 48.79 + 40 i (i = 0 to 19), y = 41.69 + 40 j (j = 0 to 8), less
       the sensor centre (408.79, 201.69) and (808.79, 41.69), a point that
       the first grid's straps did not reach and where a pad would leave the
       core
     - as ``VDD``
   * - ``VDD_SNS``
     - 2
     - (398.79, 201.69) and (418.79, 201.69), 10 um either side of the
       sensor centre
     - one 4 x 4 um shape on M9 over the sensor's own straps

The ``VDD`` and ``VSS`` bumps thus form a 40 um lattice for each net, offset
by half a pitch in x and y and centred on the sensor, which stands at the die
centre to within 12 nm. Sign-off's IR analysis feeds each net at its bump
pins only, with ideal supplies there, so the chip must connect and feed every
bump.

.. list-table::
   :header-rows: 1
   :widths: 24 36 16 24

   * - rail
     - static drop
     - limit
     - run
   * - ``VDD``, top
     - 0.74% (5.18 mV), worst at ``u_shard7``
     - 1.5%
     - top_r13_close sign-off
   * - ``VSS``, top
     - 1.23% (8.60 mV), worst at ``u_sensor``
     - 1.5%
     - top_r13_close sign-off
   * - ``VDD_SNS``
     - 0.76% (5.29 mV)
     - 1.5%
     - top_r13_close sign-off
   * - ``VDD``, partition
     - 0.18% (1.24 mV)
     - 0.5%
     - shard_r13_budgets sign-off
   * - ``VSS``, partition
     - 0.22% (1.54 mV)
     - 0.5%
     - shard_r13_budgets sign-off

The drops of the two levels add, so the block uses at most 0.92% on ``VDD``
and 1.45% on ``VSS`` of the 2% per rail that the requirements allow. Because
the 2% is taken up inside the block, the chip's package and bump drop comes
on top of it. The analysis is static, at the workload's power at TT (see
Power), with 5 mW per SRAM and 1 mW for the sensor.

Sensor
------

The sensor stands at the spine centre. Around it a hard placement blockage
of 5 um, from (388.79, 181.69) to (428.79, 221.69) um, keeps out every cell,
and no row crosses it. The sensor's LEF blocks M1 to M6 over the whole macro
and puts its 19 signal pins on M7 at its north edge. ``VDD_SNS`` and ``VSS``
have M8 and M9 straps of their own over it. The own check finds 0 cells in
the keep-out, no sensor pin below M7, and 0 shapes below M7 over the sensor
on 37,284 routed nets (``own-check-top-floorplan``). The sensor's interface
runs on ``ref_clk`` inside the block and reaches no port, so the chip has
nothing to time there.

Clocks
------

Both clock pins are on the north edge on M5, ``core_clk`` at x = 409.116 um
and ``ref_clk`` at x = 409.212 um (run r15). Periods and uncertainties are given in the
chapter Specification (Clocks, resets and modes). Each pin drives one buffer,
after which the block's own tree begins. ``core_clk`` enters a trunk that
feeds the eight shards' clock pins ahead of the top's registers, so that the
shards' registers, after the partition's own tree, stand near the top's.

Every port budget counts from the mean clock arrival at the block's port
registers. The chip must therefore deliver its clock to the registers that
talk to the block at that arrival, or count the difference in its own share
of the budget.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 33

   * - figure
     - SS
     - TT
     - FF
     - source
   * - ``core_clk`` mean arrival at the 667 port registers
     - 624.0 ps
     - 473.2 ps
     - 388.9 ps
     - sign-off
   * - ``core_clk`` skew at the port registers
     - 46.8 ps
     - 40.4 ps
     - 37.0 ps
     - sign-off, limit 50 ps in functional mode
   * - ``ref_clk`` mean arrival at the 89 port registers
     - 204.7 ps
     - 151.8 ps
     - 123.5 ps
     - sign-off
   * - ``ref_clk`` skew at the port registers
     - 10.0 ps
     - 7.3 ps
     - 5.6 ps
     - sign-off, limit 500 ps
   * - clock-pin slew, worst of 6,038 pins
     -
     - 41.6 ps
     -
     - sign-off, limit 60 ps
   * - ``core_clk`` insertion at the top's 5,920 sinks, mean
     - 666.1 ps
     -
     - 414.1 ps
     - ``own-check-clocks-top``, 596.7 to 701.6 ps at SS
   * - ``core_clk`` at the shards' clock pins
     - 290.8 to 338.2 ps
     -
     - 191.9 to 227.7 ps
     - ``own-check-clocks-top``
   * - partition insertion from its clock pin, mean
     - 360.3 ps
     -
     - 217.3 ps
     - ``own-check-clocks-shard``, no driving cell
   * - ``ref_clk`` insertion at its 119 sinks, mean
     - 218.0 ps
     -
     - 131.3 ps
     - ``own-check-clocks-top``

The port-register skew is what the chip sees at the ports. Inside the block
the west shards' registers stand 26.6 to 32.5 ps after the top's mean at SS
and the east shards' 14.0 to 14.9 ps before it, so the own skew limit of 30
ps is missed (pending row ``clock_skew``). The trunk's west wires run
through the spine's densest wiring, where they carry about twice the
capacitance of their east twins.

Resets
------

``core_rst_n`` and ``ref_rst_n`` are active low, asserted and released
asynchronously at the pins, and each passes its own two-flop synchronizer.
The chapter Interface (Resets) gives what each reset clears and when the
ports accept transfers again.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - reset
     - minimum length
     - after release
   * - ``core_rst_n``
     - 8 ``ref_clk`` periods (80 ns)
     - headers and events are taken from edge 262 of ``core_clk``, counted
       from the first edge that samples the pin high (258 to 270 allowed).
       An access to a core register whose request is first sampled within 2
       ``ref_clk`` cycles after the core's synchronized reset is released may
       still fail
   * - ``ref_rst_n``
     - 8 ``ref_clk`` periods (80 ns)
     - register requests are taken once the synchronized reset is released,
       and the sensor interface holds off for 160 ``ref_clk`` cycles

Both clocks must run while a reset is low, because the synchronizers pass
assertion as well as release on clock edges. The two resets need no order.
Each may be asserted alone, in mid-traffic, or together with the other.
``hdr*_ready``, ``res*_valid``, ``evt_credit`` and ``evt_link_up`` are
sampled low from the third ``core_clk`` edge after ``core_rst_n`` falls, and
the register port's outputs from the fourth ``ref_clk`` edge after
``ref_rst_n`` falls.
The constraints bound the wire from each reset pin to its synchronizer to
1.0 ns and check no hold there, and sign-off leaves 834.6 ps of that bound at
SS.

Scan
----

Every flop is a scan flop. Scan runs in shift mode, with both clocks at 10
ns and ``scan_en`` high. In functional mode ``scan_en`` must be held low, as
the constraints assume. No capture at speed was timed, since ``scan_en`` is
constant in functional timing and timed only at the 10 ns shift period.

.. list-table::
   :header-rows: 1
   :widths: 10 10 60 20

   * - chain
     - clock
     - from ``scan_in[k]`` to ``scan_out[k]``
     - flops
   * - k = 0 to 15
     - ``core_clk``
     - chain ``k mod 2`` of shard ``k / 2`` (2,736 flops for even k, 2,735
       for odd k), the lockup latch ``scan_lockup_k``, then 369 top flops
     - 3,105 (even k), 3,104 (odd k)
   * - 16
     - ``ref_clk``
     - top flops of the register port and the sensor interface
     - 118

The lockup latch is open while ``core_clk`` is low and stands beside the
first top flop of its chain's share, so the long wire from the shard's pin
lies ahead of it. The 17 chains hold 49,790 flops, and the longest takes
3,105 shift cycles, 31.05 us at 10 ns.

Shift mode is signed off at every corner with 4.0 ns outside the block on
every port. Shift setup passes with +354.2 ps at SS, on a register-port path
that is no part of a chain, and the chain outputs with +5,306.2 ps
(``scan_out[13]``). Shift hold passes with +12.6 ps at SS, on ``scan_in[5]``
into ``u_shard2``, and +7.1 ps at FF, on ``evt_data[82]``. The chains' worst
at FF is +7.2 ps, on the same ``scan_in[5]``. A shift simulation of the sign-off
netlists passes a pattern through all 17 chains, with 256 bits compared in
each and 0 wrong (``make scan-sim-top`` with ``SCAN_FINAL``,
``build/scan_sim_final``). In functional mode the core chains' ports keep a
budget of 200 ps outside, because the shards time their scan pins in every
mode.

Power
-----

Power was measured once, in functional mode at TT with the activity of the
testbench's sustained workload (two lookups per cycle, one event per 16
cycles), by sign-off's power check.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - part
     - power
     - source
   * - block
     - 556.2 mW
     - top_r13_close sign-off
   * - eight shards and the sensor
     - 544.3 mW
     - each shard at its own run's 67.8 mW, the sensor at the
       requirements' 1 mW
   * - the top's own cells
     - 11.9 mW
     - internal 6.5 mW, switching 5.3 mW, leakage 1.1 mW
   * - one shard
     - 67.8 mW
     - shard_r13_budgets sign-off, 63.6 mW of it in its eight SRAMs

The activity comes from a simulation without cell delays, so glitch power is
left out. Power in shift mode, where every one of the 49,790 flops can
toggle at 100 MHz, was not measured, nor power at SS or FF, nor power with
the clocks stopped. Leakage at TT, as sign-off's power check gives it, is
1.1 mW in the top's own cells and 1.1 mW in each shard.

Two copies on the chip
----------------------

The block may be placed as N, FN, FS or S. It must not be turned by 90°,
because its wiring and its supply straps follow each layer's preferred
direction. FS moves the north groups to the south edge and reverses the
order of the west groups, FN moves the west groups to the east edge and
reverses the order of the north groups, and S does both. Neither changes the
function or the timing as signed off. The bump lattice is the same in all four orientations,
because it is centred on the die.

The header and result pins need the parser at the west edge (450 ps
outside), and the event link needs the control-plane processor within 550
ps of the north edge. Two placements put both copies' header edges next to a
parser:

.. list-table::
   :header-rows: 1
   :widths: 14 18 40 28

   * - placement
     - second copy
     - edges
     - origins for one bump lattice
   * - stacked
     - FS, below the first
     - the two pinless south edges face each other, both west edges stand in
       one column, and the second copy's event link and register port come
       from the south
     - 440 um apart in y (a gap of 36.62 um), or another multiple of 40 um
   * - side by side
     - FN, west of the first
     - both header edges face a parser between the copies, and both event
       links come from the north
     - 840 um apart in x (a gap of 22.44 um), or another multiple of 40 um

The two copies' bumps form one 40 um lattice only if their origins are a
multiple of 40 um apart in x and in y. Abutted copies shift the second
lattice by 17.56 um in x or 3.38 um in y. ``VDD`` and ``VSS`` of the copies
may be joined on the chip. Each copy's sensor takes its own two ``VDD_SNS``
bumps, which stay apart from ``VDD`` on the die. Whether the package feeds
the four from one supply is the chip's choice, and the block's sign-off does
not depend on it.

For each copy the chip must keep:

- every ``VDD``, ``VSS`` and ``VDD_SNS`` bump connected and fed
- no wiring of its own over the block, on any layer up to M9
- the budgets of the next section at every port, counted from the mean clock
  arrival at the block's port registers
- the processor's round trip on the event link at most 14 ``core_clk``
  edges, counted from the edge that samples ``evt_link_up`` to the edge at
  which the block samples the sender's reply to it (chapter Interface, Event
  link)
- both clocks running during each reset, and ``scan_en`` low in functional
  mode

Interface budgets
-----------------

The chip must meet, at each port, the budget with which the top was signed
off (``flow/upp_top/upp_top.sdc``, ``[[timing.port]]`` of
``signoff/upp_top.toml`` and ``signoff/upp_top.limits.toml``). Input and
output delays count from the mean clock arrival at the block's port
registers. Each minimum delay is 0 ps, so the chip's data must not change
before that arrival. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output drives 10 fF. The register port's budgets are in ``ref_clk``'s
10 ns period, the others in ``core_clk``'s. The slack columns give what
sign-off left inside the block, with the port of the worst path.

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 10 24 24

   * - ports
     - dir
     - outside, func
     - outside, shift
     - setup slack, func, SS
     - hold slack, func, FF
   * - ``hdr*_valid``, ``hdr*_data``, ``res*_ready``
     - in
     - 450 ps
     - 4.0 ns
     - +9.0 ps (``res1_ready``)
     - +13.2 ps (``hdr1_data[11]``)
   * - ``hdr*_ready``, ``res*_valid``, ``res*_data``
     - out
     - 450 ps
     - 4.0 ns
     - +25.5 ps (``res1_data[20]``)
     - +108.6 ps (``hdr0_ready``)
   * - ``evt_valid``, ``evt_data``, ``evt_resync``
     - in
     - 550 ps
     - 4.0 ns
     - +13.9 ps (``evt_valid``)
     - +7.1 ps (``evt_data[82]``)
   * - ``evt_credit``, ``evt_link_up``
     - out
     - 550 ps
     - 4.0 ns
     - +186.0 ps (``evt_link_up``)
     - +104.6 ps (``evt_credit``)
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 4.5 ns
     - 4.0 ns
     - +4,588.2 ps (``reg_addr[0]``)
     - +20.5 ps (``reg_wdata[21]``)
   * - ``reg_ack``, ``reg_rdata``, ``reg_error``
     - out
     - 4.5 ns
     - 4.0 ns
     - +4,860.2 ps (``reg_rdata[28]``)
     - +88.7 ps (``reg_rdata[21]``)
   * - ``scan_in[0:15]``
     - in
     - 200 ps
     - 4.0 ns
     - +392.5 ps (``scan_in[15]``)
     - +7.2 ps (``scan_in[5]``)
   * - ``scan_out[0:15]``
     - out
     - 200 ps
     - 4.0 ns
     - +106.2 ps (``scan_out[13]``)
     - +114.2 ps (``scan_out[0]``)
   * - ``scan_in[16]``
     - in
     - 4.0 ns
     - 4.0 ns
     - +5,491.1 ps
     - +51.7 ps
   * - ``scan_out[16]``
     - out
     - 4.0 ns
     - 4.0 ns
     - +5,487.2 ps
     - +109.1 ps
   * - ``scan_en``
     - in
     - held low
     - 4.0 ns
     - on no endpoint's worst path
     - on no endpoint's worst path
   * - ``core_rst_n``, ``ref_rst_n``
     - in
     - 1.0 ns to the first synchronizer stage
     - as func
     - +834.6 ps (``core_rst_n``)
     - not checked

The slacks by port group were taken from the sign-off run's endpoint lists
(``build/so_top_r13_close/timing``, extracted), which give the worst path of
each endpoint, so a port that is never on an endpoint's worst path has no figure.
The worst setup of the result streams' ready inputs, +9.0 ps into
``u_counters.stash_add[0]``, is also the worst setup of any register in the
block.

Partition budgets
-----------------

The shard's budgets, outside and inside, in each mode, and how they were
split from the routed placements are given in the chapter Specification
(Port budgets). The table below adds what the routed layouts use of them.
Outside is the worst of the eight placements in top_r13_close, and inside is
the routed shard, shard_r12_eco's layout, which shard_r13_budgets signed off.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 24 10 22

   * - shard ports
     - mode
     - outside budget
     - outside used, worst placement
     - inside budget
     - inside used
   * - ``lkp_valid``, ``lkp_data``
     - func
     - 480 ps
     - 575.4 ps, ``u_shard6`` (``lkp_data[83]``), and ``u_shard7`` 557.4 ps, the other six 190.6 to 417.0 ps
     - 490 ps
     - 472 ps (``lkp_data``)
   * - ``op_valid``, ``op_data``, ``core_rst_n``
     - func
     - 590 ps
     - 499.9 ps, ``u_shard6`` (``op_data[85]``)
     - 380 ps
     - 359 ps (``op_valid``)
   * - every output
     - func
     - 690 ps
     - 620.3 ps, ``u_shard6`` (``ret_valid[0]``)
     - 280 ps
     - 262.5 ps (``scan_out[0]``), ``ret_data`` 206 ps
   * - ``scan_in``, ``scan_out``
     - shift
     - 6.0 ns
     - inputs 4,167.9 ps, ``u_shard7`` (``scan_in[1]``), outputs 5,329.8 ps, ``u_shard6`` (``scan_out[0]``)
     - 3.97 ns
     - inputs 473.2 ps (``lkp_data[24]``), outputs 262.5 ps (``scan_out[0]``)

Each placement in functional mode, outside used of the budget above:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - shard
     - ``lkp_valid``, ``lkp_data``
     - ``op_valid``, ``op_data``, ``core_rst_n``
     - outputs
     - shift, scan inputs and outputs
   * - ``u_shard0``
     - 405.3 ps
     - 358.5 ps (``core_rst_n``)
     - 453.2 ps
     - 4,096.2 ps, 5,056.1 ps
   * - ``u_shard1``
     - 399.2 ps
     - 370.9 ps (``core_rst_n``)
     - 449.2 ps
     - 4,123.9 ps, 5,054.6 ps
   * - ``u_shard2``
     - 190.6 ps
     - 257.0 ps
     - 251.6 ps
     - 4,058.8 ps, 5,116.1 ps
   * - ``u_shard3``
     - 209.1 ps
     - 354.2 ps
     - 282.7 ps (``ret_op_valid``)
     - 4,136.4 ps, 5,223.9 ps
   * - ``u_shard4``
     - 408.4 ps
     - 335.2 ps
     - 284.3 ps
     - 4,146.9 ps, 5,183.9 ps
   * - ``u_shard5``
     - 417.0 ps
     - 251.7 ps
     - 408.4 ps
     - 4,144.6 ps, 5,161.9 ps
   * - ``u_shard6``
     - **575.4 ps**
     - 499.9 ps
     - 620.3 ps
     - 4,133.9 ps, 5,329.8 ps
   * - ``u_shard7``
     - **557.4 ps**
     - 487.3 ps
     - 597.0 ps
     - 4,167.9 ps, 5,298.2 ps

The outside figures follow the own budget check's method
(``tools/check_budgets.tcl``: the pin's arrival, or for an output its
required time, against the clock at the shard's pin plus the shard's
insertion delay of 360.3 ps, at SS, read without a driving cell on the
shard's clock port), applied to each port group in a copy of that check
(extracted, with the insertion of 395.8 ps that the check then read, and
moved by the 35.5 ps between the two: later on inputs, earlier on outputs).
The outputs' worst is ``ret_valid[0]`` in every shard but ``u_shard3``. The
own check reports the worst pin of each shard and direction, and fails the
lookup inputs of ``u_shard6`` and ``u_shard7`` (pending row
``port_budgets``), on which flat timing misses setup (Flat timing). Like the own check, the table leaves the scan pins out in
functional mode, where they carry no data. There ``scan_en`` is constant,
and ``scan_out`` reads 590.1 to 834.1 ps against 690 ps, because it ends at
a lockup latch that borrows. In shift mode only the scan pins are judged.

The inside figures are 620 ps less the least slack of each group in a
session of the routed shard with the first budgets of 350 ps
(runs/shard_r13_budgets.rst), and, for the outputs in functional mode and
for shift mode, the inside budget less shard_r13_budgets' worst slack
(output setup +17.5 ps at SS in functional mode, +3,496.8 ps on
``lkp_data[24]`` and +3,707.5 ps on ``scan_out[0]`` in shift mode). The
shard's inside use of ``core_rst_n``, ``scan_in`` and ``scan_en`` was not
read apart from the group's worst.

Flat timing
-----------

Flat timing of both levels is one of the project's own checks
(``make own-check-flat-MODE-CORNER``, ``tools/flat_timing.tcl``). One
session for each mode at SS and at FF reads both netlists, the top's
constraints with the SRAM derates that only flat timing needs, and the
parasitics of both levels joined at the shard pins (``tools/join_spef.tcl``),
so that each net is one network from its driver to its loads in every copy.
In shift mode the case value of ``scan_en`` is set on the scan flops' SE
pins and not on the 625 clock gates', because OpenSTA drops a gate's rising
clock arc when its SE is held at 1. The check fails on any driver left
unannotated or partly annotated, except the 6,043 that reach no load (3,964
outputs of clock-tree load cells, 2,048 unused SRAM read bits, 27 clock
buffers without sinks and 4 unread input ports), and on any unconstrained
endpoint. Sign-off, by contrast, times the top alone on the partition's
timing views, and the partition alone with its budgets.

The figures below are from ``build/flat_shift``, run on commit c80323b with
top_r13_close's layout and, in each copy, shard_r12_eco's layout, which
shard_r13_budgets signed off. Every session has 0 unannotated and 0 partly
annotated drivers and 0 unconstrained endpoints. Flat timing does not run at
TT. The sign-off figures are those of top_r13_close's and shard_r13_budgets'
runs, which report the worst slack only, none of it negative. All figures
are in ps.

============ =================== ================== =================== ===================
mode, corner flat setup WNS, TNS flat hold WNS, TNS sign-off, top alone sign-off, partition
                                                    setup, hold WNS     setup, hold WNS
============ =================== ================== =================== ===================
func, SS     **-55.8, -147.6**   +23.7, 0.0         0.0, +12.6          +12.7, +10.6
func, FF     +5.0, 0.0           +7.2, 0.0          +40.4, +7.1         +130.2, +9.7
shift, SS    +354.2, 0.0         +23.7, 0.0         +354.2, +12.6       +3,496.8, +10.6
shift, FF    +629.8, 0.0         +7.2, 0.0          +629.8, +7.1        +3,728.9, +9.7
============ =================== ================== =================== ===================

Shift mode gives sign-off's setup figures at both corners, on the 1.0 ns
bound of the register port (``u_regport.access_addr`` to
``u_regport.held_data``). The worst hold at SS, in both modes, is
``scan_in[5]`` into ``u_shard2``, +23.7 ps flat against +12.6 ps on the
views, and at FF a path of the top (``u_ingress0.head_data[25]`` to
``u_dispatch.lane0_data[18]``). Functional setup at FF reads +5.0 ps flat
against +40.4 ps at sign-off on the same path, ``u_shard6/scan_out[0]`` to
``scan_lockup_12``. That difference was not traced.

Functional setup at SS misses on four lookup lanes into the two east shards
at the end of the spine: ``u_shard7/lkp_data[9]`` by 55.8 ps, ``[59]`` by
30.3 ps, ``u_shard6/lkp_data[63]`` by 37.1 ps and ``[76]`` by 24.4 ps. Each
runs from a lane register of ``u_dispatch`` to the repeat-key compare in the
shard's ingress. Sign-off passes the same pins by +12.2 ps
(``u_shard7/lkp_data[63]``) and more. The long east lanes reach these pins
with falling edges of 290 to 390 ps, and the first cell inside, a BUFx2
hold buffer, is slow behind them. On ``u_shard7/lkp_data[9]`` the wire from
``place20123`` to the pin takes 127.9 ps flat and 127.7 ps on the views,
with a 386 ps edge in both, and ``hold6783`` then takes 94.1 ps flat. The
view's setup constraint at the pin, 36.1 ps, is scalar and was written from
an ideal edge (``write_timing_model`` without driving cells), so it leaves
the slow edge's cost out, and the view reads +15.8 ps. The own budget check
fails the same lanes (Partition budgets). The miss stands in
``signoff/pending`` as ``flat_timing``. A sharper edge at these pins would
remove it, and views whose setup constraints depend on the input transition
would let sign-off see it. Neither has been tried.

The worst path through each copy's pins in functional mode, flat against
the top alone on the views (sessions on the sign-off extraction that agree
with the sign-off run wherever it lists the same pin, extracted), with the
difference. The worst are lookup lanes into the copies and ``scan_out`` to
the lockup latches at SS, mostly ``scan_in`` and ``ret_data`` at FF:

============ ======================= ====================== ===================== ======================
copy         into, setup SS          out of, setup SS       into, hold FF         out of, hold FF
============ ======================= ====================== ===================== ======================
``u_shard0`` +98.4 / +120.8 (-22.4)  +153.6 / +163.0 (-9.4) +29.9 / +19.7 (+10.2) +69.5 / +71.2 (-1.7)
``u_shard1`` +108.0 / +128.8 (-20.8) +166.1 / +171.3 (-5.2) +40.3 / +21.6 (+18.7) +67.1 / +72.6 (-5.5)
``u_shard2`` +337.2 / +380.2 (-43.0) +76.2 / +98.6 (-22.4)  +18.7 / +7.2 (+11.5)  +16.1 / +21.6 (-5.5)
``u_shard3`` +341.4 / +374.6 (-33.2) +40.4 / +75.8 (-35.4)  +22.9 / +14.7 (+8.2)  +19.4 / +24.9 (-5.5)
``u_shard4`` +128.2 / +144.4 (-16.2) +7.9 / +30.8 (-22.9)   +34.7 / +23.5 (+11.2) +27.5 / +33.3 (-5.8)
``u_shard5`` +104.1 / +129.4 (-25.3) +42.9 / +53.6 (-10.7)  +50.5 / +42.7 (+7.8)  +37.4 / +43.0 (-5.6)
``u_shard6`` -37.1 / +22.0 (-59.1)   0.0 / 0.0 (0.0)        +34.3 / +23.3 (+11.0) +90.1 / +94.6 (-4.5)
``u_shard7`` -55.8 / +12.2 (-68.0)   0.0 / 0.0 (0.0)        +66.8 / +64.2 (+2.6)  +124.1 / +129.3 (-5.2)
============ ======================= ====================== ===================== ======================

Setup into every copy reads lower flat, for the reason given for the miss.
Hold into the copies reads higher flat, because the same slow edges delay
the data that the views' ideal-edge constraints take as fast. Out of a
copy, the view's clock-to-output arc gives the edge at the pin for a lumped
load. Flat, the copy's last buffer drives its own output wire and the
top's, and the top's first buffer sees a slower edge. From
``u_shard4/scan_out[0]`` the edge arrives 13.6 ps later with 103.4 ps of
transition against 48.6 ps, and the path to ``scan_lockup_8`` ends 22.9 ps
later. The latches behind shards 6 and 7 borrow, which gives 0.0 ps either
way. Hold out of the copies reads up to 5.8 ps lower flat. On
``u_shard2/ret_data[35]``, 1.8 ps of the 5.5 ps lies in the top's clock
buffer ahead of the copy (``clock_shard_u_shard2``), and the rest between
the view's early clock-to-output arc and the copy's own clock tree and
cells, which was not traced further.

In shift mode each chain link across a shard boundary is timed flat. The
scan pins' worst paths at the 10 ns shift period, flat against the sign-off
run's endpoint lists (extracted):

============ =========================== =========================== ===================== =======================
copy         ``scan_in``, setup SS       ``scan_out``, setup SS      ``scan_in``, hold FF  ``scan_out``, hold FF
============ =========================== =========================== ===================== =======================
``u_shard0`` +5,670.2 / +5,681.1 (-10.9) +4,653.6 / +4,663.0 (-9.4)  +29.9 / +19.7 (+10.2) +82.2 / +71.2 (+11.0)
``u_shard1`` +5,643.0 / +5,654.1 (-11.1) +4,666.1 / +4,671.3 (-5.2)  +40.3 / +21.6 (+18.7) +102.6 / +92.7 (+9.9)
``u_shard2`` +5,694.6 / +5,707.7 (-13.1) +4,576.2 / +4,598.6 (-22.4) +18.7 / +7.2 (+11.5)  +137.4 / +114.8 (+22.6)
``u_shard3`` +5,586.4 / +5,620.2 (-33.8) +4,540.4 / +4,575.8 (-35.4) +63.2 / +43.1 (+20.1) +166.2 / +160.4 (+5.8)
``u_shard4`` +5,627.9 / +5,639.1 (-11.2) +4,507.9 / +4,530.8 (-22.9) +34.7 / +23.5 (+11.2) +156.0 / +123.1 (+32.9)
``u_shard5`` +5,615.7 / +5,636.1 (-20.4) +4,542.9 / +4,553.6 (-10.7) +71.1 / +49.3 (+21.8) +135.2 / +96.3 (+38.9)
``u_shard6`` +5,641.8 / +5,652.9 (-11.1) +4,347.2 / +4,384.8 (-37.6) +34.3 / +23.3 (+11.0) +284.8 / +247.9 (+36.9)
``u_shard7`` +5,566.3 / +5,592.5 (-26.2) +4,405.7 / +4,417.2 (-11.5) +92.5 / +75.9 (+16.6) +217.4 / +214.6 (+2.8)
============ =========================== =========================== ===================== =======================

Setup out of shards 0 to 5 differs as in functional mode, path for path.
Hold out of the scan pins reads 2.8 to 38.9 ps higher flat, while hold out
of ``ret_data`` in functional mode reads lower. The cause was not traced.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff/``, with a
manifest that names the source and the sign-off run of each file. The sizes
are entered when the release is made.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - view
     - files under ``build/handoff/``
     - size
   * - GDS
     - ``gds/upp_top.gds`` (all eight shards), ``gds/upp_shard.gds``
     - (release)
   * - LEF
     - ``lef/upp_top.lef``, ``lef/upp_shard.lef``, ``sensor/pvt_sensor.lef``
     - (release)
   * - Liberty
     - ``lib/upp_top_CORNER.lib``, ``lib/upp_shard_CORNER.lib`` for slow,
       typical and fast, and ``sensor/pvt_sensor_ss.lib``, ``_tt``, ``_ff``
     - (release)
   * - netlist
     - ``netlist/upp_top.v``, ``netlist/upp_shard.v``, each also with supply
       pins (``_pg.v``), and the sensor's model ``sensor/pvt_sensor.sv``
     - (release)
   * - SPEF
     - ``spef/upp_top.spef``, ``spef/upp_shard.spef``
     - (release)
   * - SDC, stand-alone
     - ``sdc/upp_top_MODE.sdc``, ``sdc/upp_shard_MODE.sdc`` for func and shift
     - (release)
   * - SDC, partition budgets
     - ``sdc/upp_shard_budgets_MODE.sdc`` for func and shift
     - (release)
   * - manifest
     - every file with its source and run
     - (release)
