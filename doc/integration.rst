Integration notes
=================

Chip integration receives Tamandua-UPP as one hard macro, ``upp_top``, which
holds eight copies of the partition ``upp_shard`` and the sensor
``pvt_sensor``. The chip carries two copies of the macro. This chapter gives
what the chip must know to place, supply, clock, reset, test and time it.
The function at the ports is specified in the chapter Interface and the plan
of the block in the chapter Specification.

Unless a row names another run, layout figures are from r22, one ``make
signoff`` of the current flow in a clean checkout, whose layouts are the routed
layouts of both levels, each closed by its ECO (variant ``eco``). In its build
folder every stage up to the top's final stage kept the database of the
previous such run, r21, because its inputs had not changed, and the
partition's ECO and views, the top's closing ECO, both sign-off runs and the
own checks ran again. r22 ran on commit 8aaff75's flow (runs/r22_signoff.rst).
Its build folder did not outlast the machine that it ran on; the figures here
were read from its reports before then. r23, one ``make signoff`` of the same
flow into an empty build folder, rebuilt the same layouts and gave the same
sign-off and own-check figures (runs/r23_signoff.rst). Top figures are from r22's top sign-off
run, ``signoff
run signoff/upp_top.toml -D layout=eco`` (SIGNOFF PASS, 29 passed), and
partition figures from r22's partition sign-off run, ``signoff run
signoff/upp_shard.toml -D layout=eco`` (SIGNOFF PASS, 28 passed). Figures of
the project's own checks are from ``make own-checks`` on r22's layouts, which
the same ``make signoff`` ran, and the hand-off views are those that ``make
handoff`` wrote from the same layouts. Some figures were read from these
layouts and runs in short sessions outside the flow, whose scripts are not
kept in the repository. They are marked as extracted. Figures on SRAM paths
rest on the typical-only SRAM view, and power and IR figures count the SRAM
and sensor views as given, so both are estimates.

The design is not signed off in the requirements' sense. Both levels pass
sign-off on r22's layouts, but the own checks on them miss three targets:
clock skew at both levels (Clocks), flat setup at SS on the event inputs, by
6.9 ps (Flat timing), and the partition's final utilization, 58.5% against 56
± 2% (Outline). The shards' insertion window, which the previous layouts
missed, is now met by every shard (Clocks).

Outline
-------

The macro is 817.56 x 403.38 um (329,787 um², 2.03:1) with its origin at the
lower left corner, and a core of 815.40 x 401.22 um inside a 1.08 um margin.
The outline follows from the partition's size in its LEF, 196.56 x 140.40
um with a core of 196.56 x 138.24 um: four shards and three channels of 9.72
um across, two shards and the 120.42 um spine up. The derivation is in the
chapter Specification (Floorplan, Outlines at RTL freeze). The partition's
placement fills 56.1% of its core (``check-floorplan`` in r22), and its final
layout 58.5%, with hold buffers and the clock tree added, above the own
limit of 56 ± 2% (``own-check-floorplan``). The instance positions below
were read from r22's top layout (extracted).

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
below were read from the pins of r22's top layout in one OpenROAD session
(extracted), and the spans are those of the pin centres. West pins are 0.084
x 0.024 um shapes on M4 at a pitch of 0.096 um, and north pins are 0.024 x
0.084 um shapes on M5 or 0.032 x 0.070 um shapes on M7. A group over a
channel alternates the two layers.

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
     - x = 28.79 + 40 i (i = 0 to 19), y = 21.69 + 40 j (j = 0 to 9)
     - three 4 x 16 um shapes on the M9 straps under a 16 um pad, except
       that in the four bumps nearest the sensor the shape nearest it is
       4 x 11 um, because that strap stops 2 um short of the sensor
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

The bump centres and shapes were read from r22's top layout (extracted). The
``VDD`` and ``VSS`` bumps thus form a 40 um lattice for each net, offset by
half a pitch in x and y and centred on the sensor, which stands at the die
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
     - 0.74% (5.16 mV), worst at ``u_shard7``
     - 1.5%
     - r22's top sign-off run
   * - ``VSS``, top
     - 1.23% (8.61 mV), worst at ``u_sensor``
     - 1.5%
     - r22's top sign-off run
   * - ``VDD_SNS``
     - 0.76% (5.29 mV)
     - 1.5%
     - r22's top sign-off run
   * - ``VDD``, partition
     - 0.22% (1.55 mV)
     - 0.5%
     - r22's partition sign-off run
   * - ``VSS``, partition
     - 0.22% (1.57 mV)
     - 0.5%
     - r22's partition sign-off run

The drops of the two levels add, so the block uses at most 0.96% on ``VDD``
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
on 39,477 routed nets (``own-check-top-floorplan`` on r22's top). The
sensor's interface runs on ``ref_clk`` inside the block and reaches no port,
so the chip has nothing to time there.

Clocks
------

Both clock pins are on the north edge on M5, ``core_clk`` at x = 409.116 um
and ``ref_clk`` at x = 409.212 um (extracted from r22's top layout). Periods
and uncertainties are given in the chapter Specification (Clocks, resets and
modes). Each pin drives one buffer, after which the block's own tree begins.
``core_clk`` enters a trunk that feeds the eight shards' clock pins ahead of
the top's registers, so that the shards' registers, after the partition's own
tree, stand near the top's.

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
   * - ``core_clk`` mean arrival at the 668 port registers
     - 643.2 ps
     - 493.4 ps
     - 409.4 ps
     - r22's top sign-off run
   * - ``core_clk`` skew at the port registers
     - 42.5 ps
     - 34.3 ps
     - 28.8 ps
     - r22's top sign-off run, limit 50 ps in functional mode
   * - ``ref_clk`` mean arrival at the 89 port registers
     - 228.0 ps
     - 173.5 ps
     - 144.6 ps
     - r22's top sign-off run
   * - ``ref_clk`` skew at the port registers
     - 9.3 ps
     - 6.5 ps
     - 5.0 ps
     - r22's top sign-off run, limit 500 ps
   * - clock-pin slew, worst of 6,038 pins
     -
     - 53.9 ps
     -
     - r22's top sign-off run, limit 60 ps
   * - ``core_clk`` insertion at the top's 5,920 sinks, mean
     - 686.9 ps
     -
     - 436.0 ps
     - ``own-check-clocks-top``, 651.3 to 759.8 ps at SS
   * - ``core_clk`` skew at the top's sinks
     - **108.5 ps**
     -
     - **73.4 ps**
     - ``own-check-clocks-top``, own limit 30 ps
   * - ``core_clk`` at the shards' clock pins
     - 315.4 to 336.7 ps
     -
     - 219.6 to 235.3 ps
     - ``own-check-clocks-top``
   * - partition insertion from its clock pin, mean
     - 378.1 ps
     -
     - 229.8 ps
     - ``own-check-clocks-shard``, no driving cell
   * - partition skew
     - **83.2 ps**
     -
     - **47.6 ps**
     - ``own-check-clocks-shard``, own limit 30 ps
   * - ``ref_clk`` insertion at its 119 sinks, mean
     - 242.3 ps
     -
     - 153.3 ps
     - ``own-check-clocks-top``

The port-register skew is what the chip sees at the ports. Inside the block
the own skew checks on r22's layouts miss their limit at both levels, while
every shard meets the own insertion window. The clock pins of shards 0 to 3,
on the trunk's west branch, stand at 335.1 to 336.7 ps at SS, and those of
shards 4 to 7 at 315.4 to 322.6 ps. The registers of shards 0 to 3 thus stand
26.3 to 27.9 ps after the top's mean at SS (28.2 to 29.1 ps at FF), and those
of shards 4 to 7 6.6 to 13.8 ps after it (13.4 to 18.7 ps at FF), all within
the own window of 30 ps. The top's skew of 108.5 ps at SS lies between
``scan_lockup_11`` (651.3 ps) and ``u_merge.station_op_code[18]`` (759.8
ps), and the partition's 83.2 ps between ``u_engine.g_image[1].word[318]``
(353.4 ps) and ``u_engine.write_word[93]`` (436.6 ps). The skew miss stands
in ``signoff/pending`` as ``clock_skew``. The top's closing ECO placed four
clock buffers beside four register clock pins to bring their slew under the
limit (``u_event.bus_valid[0]``, ``u_merge.station_op_code[12]`` and
``[18]``, and ``scan_lockup_15``). They stand outside the tree that the flow
built and balanced, and the late end of the top's skew is one of them.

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
1.0 ns and check no hold there, and r22's top sign-off run leaves 815.8 ps of
that bound at SS on ``ref_rst_n`` and 846.7 ps on ``core_rst_n``.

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
every port. In r22's top sign-off run shift setup passes with +271.8 ps at
SS, on a register-port path that is no part of a chain
(``u_regport.access_addr[1]`` to ``u_regport.held_data[26]``), and the chain
outputs with +5,309.0 ps (``scan_out[14]``). Shift hold passes with +19.3 ps
at SS and +8.1 ps at FF, both on ``u_dispatch.lane1_data[39]`` to
``u_dispatch.lkp_data_west[110]``, which is no chain link either. The chains'
worst at FF is +8.7 ps, on a link inside the top
(``u_merge.g_stream[1].g_entry[0].tag_type_entry[12]`` to the scan input of
``u_merge.g_stream[1].g_entry[4].tag_type_entry[3]``), and into a shard
+13.7 ps, on ``scan_in[0]`` of ``u_shard0`` (extracted from the run's
endpoint lists). A shift simulation of r22's netlists passes a pattern
through all 17 chains, with 256 bits compared in each and 0 wrong (``make
scan-sim-top`` with ``SCAN_FINAL``, run by the same ``make signoff``). In
functional mode the core chains' ports keep a budget of 200 ps outside,
because the shards time their scan pins in every mode.

Power
-----

Power was measured in functional mode at TT with the activity of the
testbench's sustained workload (two lookups per cycle, one event per 16
cycles), by the power checks of r22's sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - part
     - power
     - source
   * - block
     - 554.9 mW
     - r22's top sign-off run
   * - eight shards
     - 539.8 mW
     - each shard at its own run's 67.5 mW
   * - sensor
     - 1.0 mW
     - its Liberty view, the requirements' 1 mW
   * - the top's own cells
     - 13.1 mW
     - internal 6.9 mW, switching 6.1 mW, leakage 0.1 mW, summed from the
       run's per-instance table (extracted)
   * - one shard
     - 67.5 mW
     - r22's partition sign-off run, 63.3 mW of it in its eight SRAMs

The parts add up to 553.9 mW, 1.0 mW less than the run's total. The run's
figure for its macros, 541.8 mW, exceeds the eight shards and the sensor by
the same 1.0 mW. The difference was not traced, and the total is taken as
the block's power. The activity comes from a simulation without cell delays,
so glitch power is left out. Power in shift mode, where every one of the
49,790 flops can toggle at 100 MHz, was not measured, nor power at SS or FF,
nor power with the clocks stopped. Leakage at TT is 0.1 mW in the top's own
cells and 1.1 mW in each shard. The top run's leakage figure, 1.1 mW,
includes the sensor's 1 mW.

Two copies on the chip
----------------------

The block may be placed as N, FN, FS or S. It must not be turned by 90°,
because its wiring and its supply straps follow each layer's preferred
direction. FS moves the north groups to the south edge and reverses the
order of the west groups, FN moves the west groups to the east edge and
reverses the order of the north groups, and S does both. Neither changes the
function or the timing as signed off. The bump lattice is the same in all
four orientations, because it is centred on the die.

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
r22's top sign-off run left inside the block, with the port of the worst
path.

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
     - +15.2 ps (``res1_ready``)
     - +27.4 ps (``hdr0_data[10]``)
   * - ``hdr*_ready``, ``res*_valid``, ``res*_data``
     - out
     - 450 ps
     - 4.0 ns
     - +34.6 ps (``res1_data[36]``)
     - +134.0 ps (``hdr0_ready``)
   * - ``evt_valid``, ``evt_data``, ``evt_resync``
     - in
     - 550 ps
     - 4.0 ns
     - +10.2 ps (``evt_data[103]``)
     - +18.0 ps (``evt_valid``)
   * - ``evt_credit``, ``evt_link_up``
     - out
     - 550 ps
     - 4.0 ns
     - +64.9 ps (``evt_credit``)
     - +120.0 ps (``evt_link_up``)
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 4.5 ns
     - 4.0 ns
     - +4,540.2 ps (``reg_addr[4]``)
     - +29.1 ps (``reg_wdata[12]``)
   * - ``reg_ack``, ``reg_rdata``, ``reg_error``
     - out
     - 4.5 ns
     - 4.0 ns
     - +4,850.4 ps (``reg_rdata[20]``)
     - +82.1 ps (``reg_rdata[18]``)
   * - ``scan_in[0:15]``
     - in
     - 200 ps
     - 4.0 ns
     - +385.0 ps (``scan_in[11]``)
     - +13.7 ps (``scan_in[0]``)
   * - ``scan_out[0:15]``
     - out
     - 200 ps
     - 4.0 ns
     - +109.0 ps (``scan_out[14]``)
     - +90.9 ps (``scan_out[2]``)
   * - ``scan_in[16]``
     - in
     - 4.0 ns
     - 4.0 ns
     - +5,538.0 ps
     - +34.4 ps
   * - ``scan_out[16]``
     - out
     - 4.0 ns
     - 4.0 ns
     - +5,539.2 ps
     - +83.4 ps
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
     - +815.8 ps (``ref_rst_n``)
     - not checked

The slacks by port group were taken from the endpoint lists of r22's top
sign-off run (extracted), which give the worst path of each endpoint, so a
port that is never on an endpoint's worst path has no figure. The worst
setup of the event inputs, +10.2 ps from ``evt_data[103]`` into
``u_event.arrival_data[103]``, is also the worst setup of any flop in the
block (the lockup latches read 0.0 ps because they borrow), and flat timing
misses it (Flat timing). The worst output setup of the event link starts at
the core reset synchronizer (``u_core_reset_sync.stage[1]``), which gates
those outputs (chapter Interface, Resets). That of the streams does not. It
starts at a result register (``u_merge.g_stream[1].out_register[32]`` to
``res1_data[36]``).

Partition budgets
-----------------

The shard's budgets, outside and inside, in each mode, and how they were
split from the routed placements are given in the chapter Specification
(Port budgets). The table below adds what r22's layouts use of them.
Outside is the worst of the eight placements in r22's top, and inside is
r22's partition.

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
     - 404.0 ps, ``u_shard1`` (``lkp_data[26]``), and ``u_shard0`` 403.4 ps, the other six 245.5 to 365.7 ps
     - 490 ps
     - 476.4 ps (``lkp_data[77]``)
   * - ``op_valid``, ``op_data``, ``core_rst_n``
     - func
     - 590 ps
     - 403.6 ps, ``u_shard1`` (``op_data[22]``)
     - 380 ps
     - 344.4 ps (``op_valid``), ``core_rst_n`` 315.2 ps
   * - every output
     - func
     - 690 ps
     - 619.2 ps, ``u_shard7`` (``ret_valid[0]``)
     - 280 ps
     - 234.2 ps (``scan_out[0]``), ``ret_data`` 192.1 ps
   * - ``scan_in``, ``scan_out``
     - shift
     - 6.0 ns
     - inputs 4,164.9 ps, ``u_shard5`` (``scan_in[1]``), outputs 5,339.8 ps, ``u_shard6`` (``scan_out[0]``)
     - 3.97 ns
     - inputs 476.4 ps (``lkp_data[77]``), outputs 234.2 ps (``scan_out[0]``)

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
     - 403.4 ps
     - 386.4 ps
     - 463.5 ps
     - 4,090.5 ps, 4,995.0 ps
   * - ``u_shard1``
     - 404.0 ps
     - 403.6 ps
     - 475.4 ps
     - 4,107.1 ps, 5,043.8 ps
   * - ``u_shard2``
     - 245.7 ps
     - 252.2 ps
     - 278.8 ps
     - 4,088.5 ps, 5,143.2 ps
   * - ``u_shard3``
     - 245.5 ps
     - 291.8 ps
     - 349.1 ps
     - 4,141.8 ps, 5,093.9 ps
   * - ``u_shard4``
     - 260.3 ps
     - 268.8 ps
     - 394.7 ps
     - 4,111.6 ps, 5,209.8 ps
   * - ``u_shard5``
     - 283.0 ps
     - 267.1 ps (``core_rst_n``)
     - 467.2 ps
     - 4,164.9 ps, 5,191.0 ps
   * - ``u_shard6``
     - 364.2 ps
     - 362.3 ps (``core_rst_n``)
     - 596.1 ps
     - 4,162.6 ps, 5,339.8 ps
   * - ``u_shard7``
     - 365.7 ps
     - 370.3 ps (``core_rst_n``)
     - 619.2 ps
     - 4,145.5 ps, 5,289.5 ps

The outside figures follow the own budget check's method
(``tools/check_budgets.tcl``): an input's arrival at the shard's pin, or an
output's required time there, against the clock at that pin plus the
shard's insertion delay of 378.1 ps at SS, which the own clock check reads
without a driving cell on the shard's clock port. The own check on r22's
layouts reports the worst pin of each shard and direction, and every one
passes in both modes (``own-check-budgets-func``, ``-shift``). The split of
functional mode by port group is from a copy of that check that reports
each group (extracted), and its worst pins agree with the own check's. The
outputs' worst is ``ret_valid[0]`` in every shard. Like the own check, the
table leaves the scan pins out in functional mode, where they carry no data.
There ``scan_en`` is constant, ``scan_in`` reads 287.3 to 363.7 ps against
590 ps, and ``scan_out`` reads 495.0 to 767.2 ps against 690 ps, because it
ends at a lockup latch that borrows. In shift mode only the scan pins are
judged.

The inside figures in functional mode are each group's inside budget less
its worst setup slack at SS, in a session of r22's partition alone with its
sign-off constraints and the partition sign-off run's extraction
(extracted): +13.6 ps on ``lkp_data[77]``, +35.6 ps on ``op_valid``, +64.8
ps on ``core_rst_n``, +87.9 ps on ``ret_data[37]`` and +45.8 ps on
``scan_out[0]``, the last as in the sign-off run. In shift mode they are the
inside budget less the worst slacks of r22's partition sign-off run,
+3,493.6 ps on ``lkp_data[77]`` and +3,735.8 ps on ``scan_out[0]``.
``scan_en`` is constant in functional mode, so it has no inside figure.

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
unannotated or partly annotated, except the 4,648 that reach no load (2,048
unused SRAM read bits, 4 unread input ports and 2,596 outputs of inverters
and buffers), and on any unconstrained endpoint. Sign-off, by contrast, times
the top alone on the partition's timing views, and the partition alone with
its budgets.

The figures below are from ``make own-checks`` on r22's layouts, with r22's
partition in every copy. ``make handoff`` on the same layouts ran the four
sessions again with the same verdicts, figures and worst paths at the shard
pins (``build/handoff/flat_timing.txt``). Every session has 0 unannotated and
0 partly annotated drivers and 0 unconstrained endpoints. Flat timing does
not run at TT. The sign-off figures are the worst slacks of r22's top and
partition sign-off runs, none of them negative. All figures are in ps.

============ =================== ================== =================== ===================
mode, corner flat setup WNS, TNS flat hold WNS, TNS sign-off, top alone sign-off, partition
                                                    setup, hold WNS     setup, hold WNS
============ =================== ================== =================== ===================
func, SS     **-6.9, -127.9**    +19.3, 0.0         0.0, +19.3          +12.2, +28.5
func, FF     +42.2, 0.0          +5.5, 0.0          +48.0, +8.1         +145.8, +5.5
shift, SS    +271.8, 0.0         +19.3, 0.0         +271.8, +19.3       +3,493.6, +28.5
shift, FF    +597.1, 0.0         +5.5, 0.0          +597.1, +8.1        +3,731.0, +5.5
============ =================== ================== =================== ===================

Shift mode gives sign-off's setup figures at both corners, on the 1.0 ns
bound of the register port (``u_regport.access_addr[1]`` to
``u_regport.held_data[26]``). Flat hold at SS equals the top's worst in
sign-off, and flat hold at FF, +5.5 ps, equals the partition's worst in
sign-off (``u_engine.g_image[1].word[262]`` to an SRAM, alike in every
copy). Functional setup at FF reads +42.2 ps flat against +48.0 ps at
sign-off on the same path, ``u_shard6/scan_out[0]`` to ``scan_lockup_12``.
That difference was not traced.

Functional setup at SS misses on the event inputs, with a TNS of -127.9 ps:
``evt_data[103]`` into ``u_event.arrival_data[103]`` reads -6.9 ps,
``evt_data[113]`` -6.9 ps and ``evt_data[117]`` -6.8 ps. Sign-off passes the
same path with +10.2 ps. The input delay of 550 ps counts from a reference
register, the one nearest the mean clock arrival. In sign-off, with the
shards behind their views, that reference stands at 643.2 ps at SS, the
mean that its clock check reports for the port registers. Flat timing takes
the mean over the shards' registers as well, which stand 6.6 to 27.9 ps
after the top's mean (Clocks), so its reference is later. The flat
reference was not read on r22's layouts, so how much of the 17.1 ps
difference it explains is not known. The miss stands in ``signoff/pending``
as ``flat_timing``.

The worst path through each copy's pins in functional mode, flat against the
top alone on the views, with the difference. The figures on the views are
from the endpoint lists of r22's top sign-off run (extracted), which give
the worst path of each endpoint only, so a path out of a copy that is not
the worst at its endpoint is not seen. The worst are lookup lanes into the
copies and ``scan_out`` to the lockup latches at SS, and ``scan_in``,
``lkp_data``, ``lkp_valid``, ``ret_data``, ``ret_op_code`` and ``scan_out``
at FF:

============ ======================= ======================= ===================== ======================
copy         into, setup SS          out of, setup SS        into, hold FF         out of, hold FF
============ ======================= ======================= ===================== ======================
``u_shard0`` +54.4 / +115.0 (-60.6)  +249.8 / +253.1 (-3.3)  +34.3 / +13.7 (+20.6) +62.1 / +67.7 (-5.6)
``u_shard1`` +52.9 / +116.6 (-63.7)  +213.3 / +235.1 (-21.8) +63.1 / +31.3 (+31.8) +82.1 / +87.9 (-5.8)
``u_shard2`` +214.9 / +264.6 (-49.7) +101.7 / +136.8 (-35.1) +51.1 / +30.0 (+21.1) +29.0 / +35.8 (-6.8)
``u_shard3`` +224.2 / +278.8 (-54.6) +135.6 / +184.7 (-49.1) +74.1 / +42.7 (+31.4) +32.7 / +39.5 (-6.8)
``u_shard4`` +199.9 / +255.7 (-55.8) +47.7 / +70.5 (-22.8)   +46.3 / +25.3 (+21.0) +11.8 / +17.6 (-5.8)
``u_shard5`` +174.4 / +235.2 (-60.8) +43.1 / +73.6 (-30.5)   +79.1 / +51.5 (+27.6) +66.0 / +71.4 (-5.4)
``u_shard6`` +75.7 / +147.6 (-71.9)  0.0 / 0.0 (0.0)         +69.6 / +61.2 (+8.4)  +9.8 / +16.0 (-6.2)
``u_shard7`` +73.8 / +148.1 (-74.3)  0.0 / 0.0 (0.0)         +67.7 / +38.6 (+29.1) +118.1 / +112.4 (+5.7)
============ ======================= ======================= ===================== ======================

Setup into every copy reads 49.7 to 74.3 ps lower flat, and hold into the
copies 8.4 to 31.8 ps higher. The views' setup and hold constraints at the
shard pins are scalar, written without driving cells, so they leave out the
slow edges at the end of the long spine wires, which flat timing sees. That
cause was traced on one lookup lane of release 1.0's layout, and not on
r22's. Setup out of a copy reads 3.3 to 49.1 ps lower flat, and the 0.0 ps
of shards 6 and 7 is a lockup latch that borrows, both flat and on the
views. Hold out of the copies reads 5.4 to 6.8 ps lower flat, except in
``u_shard7``, whose worst is a ``scan_out`` link to a lockup latch and reads
5.7 ps higher. Neither difference out of the copies was traced on r22's
layouts.

In shift mode each chain link across a shard boundary is timed flat. The
scan pins' worst paths at the 10 ns shift period, flat against the endpoint
lists of r22's top sign-off run (extracted):

============ =========================== =========================== ====================== ======================
copy         ``scan_in``, setup SS       ``scan_out``, setup SS      ``scan_in``, hold FF   ``scan_out``, hold FF
============ =========================== =========================== ====================== ======================
``u_shard0`` +5,635.3 / +5,657.6 (-22.3) +4,749.8 / +4,753.1 (-3.3)  +34.3 / +13.7 (+20.6)  +79.2 / +87.0 (-7.8)
``u_shard1`` +5,604.8 / +5,641.1 (-36.3) +4,713.3 / +4,735.1 (-21.8) +63.1 / +31.3 (+31.8)  +84.3 / +91.0 (-6.7)
``u_shard2`` +5,639.7 / +5,661.5 (-21.8) +4,601.7 / +4,636.8 (-35.1) +51.1 / +30.0 (+21.1)  +149.0 / +148.7 (+0.3)
``u_shard3`` +5,567.2 / +5,610.8 (-43.6) +4,635.6 / +4,684.7 (-49.1) +78.2 / +42.7 (+35.5)  +138.5 / +135.5 (+3.0)
``u_shard4`` +5,621.8 / +5,644.3 (-22.5) +4,547.7 / +4,570.5 (-22.8) +46.3 / +25.3 (+21.0)  +148.3 / +148.0 (+0.3)
``u_shard5`` +5,549.3 / +5,585.0 (-35.7) +4,543.1 / +4,573.6 (-30.5) +82.8 / +51.5 (+31.3)  +176.0 / +179.1 (-3.1)
``u_shard6`` +5,572.6 / +5,596.4 (-23.8) +4,395.0 / +4,402.4 (-7.4)  +82.6 / +61.2 (+21.4)  +246.0 / +235.0 (+11.0)
``u_shard7`` +5,557.2 / +5,608.5 (-51.3) +4,443.9 / +4,452.1 (-8.2)  +67.7 / +38.6 (+29.1)  +118.1 / +112.4 (+5.7)
============ =========================== =========================== ====================== ======================

Setup out of shards 0 to 5 differs as in functional mode, path for path.
Setup into the copies reads 21.8 to 51.3 ps lower flat and hold into them
20.6 to 35.5 ps higher, as in functional mode. Hold out of the scan pins
reads from 7.8 ps lower to 11.0 ps higher flat. The causes were not traced.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff/``, with a
manifest that names the source, size, checksum and sign-off run of each
file. The sizes are those of ``make handoff`` on r22's layouts. Sizes are in
bytes, with k for 10³ and M for 10⁶.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - view
     - files under ``build/handoff/``
     - size
   * - GDS
     - ``gds/upp_top.gds``, with the partition's GDS merged into all eight
       instances, ``gds/upp_shard.gds``
     - 161.0 M, 52.3 M
   * - LEF
     - ``lef/upp_top.lef`` (each supply's bumps as the ports of one pin),
       ``lef/upp_shard.lef``, ``sensor/pvt_sensor.lef``
     - 2.93 M, 64.3 k, 3.7 k
   * - Liberty
     - ``lib/upp_top_CORNER.lib`` for slow, typical and fast, from the top's
       layout and its SPEF at that corner, without driving cells,
       ``lib/upp_shard_CORNER.lib``, the partition's sign-off views, and
       ``sensor/pvt_sensor_ss.lib``, ``_tt``, ``_ff``
     - 370.6 k, 369.4 k, 369.1 k; 236.3 k, 236.1 k, 236.1 k; 6.0 k each
   * - netlist
     - ``netlist/upp_top.v``, ``netlist/upp_shard.v``, without tap, filler
       and decap cells, each also with supply pins and every cell
       (``_pg.v``), and the sensor's model ``sensor/pvt_sensor.sv``
     - 5.4 M (28.0 M), 3.9 M (9.2 M), 313
   * - SPEF
     - ``spef/upp_top.spef``, ``spef/upp_shard.spef``, one extraction for
       each level with the kit's one set of rules, read at every corner
     - 97.9 M, 56.6 M
   * - SDC, stand-alone
     - ``sdc/upp_top_MODE.sdc``, ``sdc/upp_shard_MODE.sdc`` for func and shift
     - 246.0 k and 229.9 k, 153.8 k and 148.2 k
   * - SDC, partition budgets
     - ``sdc/upp_shard_budgets_MODE.sdc`` for func and shift
     - 113.5 k, 107.9 k
   * - flat timing summary
     - ``flat_timing.txt``, the verdicts, figures and worst paths at the
       shard pins of the four flat timing sessions (Flat timing)
     - 33.3 k
   * - manifest
     - ``manifest.tsv``, every file with its source and run
     - 10.7 k

The sensor and the SRAM have no layout, so their cells in the GDS are empty.
``make handoff`` checks its own output: every LEF and Liberty view passes
with the same signal pins (511 at the top, 330 on the partition, 19 on the
sensor), every SDC file is plain SDC, and the top's GDS holds eight
instances of the partition. That check reads the partition's outline in the
GDS as 196.560 x 140.423 um, 23 nm taller than its LEF, in r22's hand-off.
