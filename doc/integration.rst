Integration notes
=================

Chip integration receives Tamandua-UPP as one hard macro, ``upp_top``, which
holds eight copies of the partition ``upp_shard`` and the sensor
``pvt_sensor``. The chip carries two copies of the macro. This chapter gives
what the chip must know to place, supply, clock, reset, test and time it.
The function at the ports is specified in the chapter Interface and the plan
of the block in the chapter Specification.

Unless a row names another run, layout figures are from r18, the layouts
that pass sign-off at both levels: r17's routed layouts, each closed by its
ECO (variant ``eco``). Top figures are from r18's top sign-off run,
``signoff run signoff/upp_top.toml -D layout=eco`` (SIGNOFF PASS, 29
passed), and partition figures from r18's partition sign-off run, ``signoff
run signoff/upp_shard.toml -D layout=eco`` (SIGNOFF PASS, 28 passed). Figures of
the project's own checks are from ``make own-checks`` on r18's layouts
(``build/checks_r19``), and the hand-off views are those that ``make
handoff`` wrote from the same layouts. Some figures were read from these
layouts and runs in short sessions outside the flow, whose scripts are not
kept in the repository. They are marked as extracted. Figures on SRAM paths
rest on the typical-only SRAM view, and power and IR figures count the SRAM
and sensor views as given, so both are estimates.

The design is not signed off in the requirements' sense. The r18 layouts were
made target by target on r17's build folder, not by one ``make signoff``
from a clean checkout, and the partition's flow has changed since, so a clean
checkout does not rebuild them. The own checks on them miss four targets:
clock skew and the shards' insertion window (Clocks), flat setup at SS on
the event inputs, by 19.9 ps (Flat timing), and the partition's final
utilization, 58.2% against 56 ± 2% (Outline).

Outline
-------

The macro is 817.56 x 403.38 um (329,787 um², 2.03:1) with its origin at the
lower left corner, and a core of 815.40 x 401.22 um inside a 1.08 um margin.
The outline follows from the partition's size in its LEF, 196.56 x 140.40
um with a core of 196.56 x 138.24 um: four shards and three channels of 9.72
um across, two shards and the 120.42 um spine up. The derivation is in the
chapter Specification (Floorplan, Outlines at RTL freeze). The partition's
placement fills 56.0% of its core (``check-floorplan``), and its final
layout 58.2%, with hold buffers and the clock tree added, above the own
limit of 56 ± 2% (``own-check-floorplan``). The instance positions below
were read from r18's top layout (extracted).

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
below were read from the pins of r18's top layout in one OpenROAD session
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

The bump centres and shapes were read from r18's top layout (extracted). The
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
     - 0.74% (5.15 mV), worst at ``u_shard7``
     - 1.5%
     - r18's top sign-off run
   * - ``VSS``, top
     - 1.23% (8.60 mV), worst at ``u_sensor``
     - 1.5%
     - r18's top sign-off run
   * - ``VDD_SNS``
     - 0.76% (5.29 mV)
     - 1.5%
     - r18's top sign-off run
   * - ``VDD``, partition
     - 0.22% (1.56 mV)
     - 0.5%
     - r18's partition sign-off run
   * - ``VSS``, partition
     - 0.23% (1.63 mV)
     - 0.5%
     - r18's partition sign-off run

The drops of the two levels add, so the block uses at most 0.96% on ``VDD``
and 1.46% on ``VSS`` of the 2% per rail that the requirements allow. Because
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
on 39,235 routed nets (``own-check-top-floorplan`` on r18's top). The
sensor's interface runs on ``ref_clk`` inside the block and reaches no port,
so the chip has nothing to time there.

Clocks
------

Both clock pins are on the north edge on M5, ``core_clk`` at x = 409.116 um
and ``ref_clk`` at x = 409.212 um (extracted from r18's top layout). Periods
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
     - 640.9 ps
     - 492.2 ps
     - 408.6 ps
     - r18's top sign-off run
   * - ``core_clk`` skew at the port registers
     - 26.6 ps
     - 17.5 ps
     - 17.6 ps
     - r18's top sign-off run, limit 50 ps in functional mode
   * - ``ref_clk`` mean arrival at the 89 port registers
     - 212.2 ps
     - 159.7 ps
     - 131.9 ps
     - r18's top sign-off run
   * - ``ref_clk`` skew at the port registers
     - 12.6 ps
     - 9.3 ps
     - 7.5 ps
     - r18's top sign-off run, limit 500 ps
   * - clock-pin slew, worst of 6,038 pins
     -
     - 56.1 ps
     -
     - r18's top sign-off run, limit 60 ps
   * - ``core_clk`` insertion at the top's 5,920 sinks, mean
     - 684.6 ps
     -
     - 435.2 ps
     - ``own-check-clocks-top``, 636.7 to 735.6 ps at SS
   * - ``core_clk`` skew at the top's sinks
     - **98.8 ps**
     -
     - **73.7 ps**
     - ``own-check-clocks-top``, own limit 30 ps
   * - ``core_clk`` at the shards' clock pins
     - 310.0 to 339.1 ps
     -
     - 214.3 to 237.2 ps
     - ``own-check-clocks-top``
   * - partition insertion from its clock pin, mean
     - 393.5 ps
     -
     - 238.6 ps
     - ``own-check-clocks-shard``, no driving cell
   * - partition skew
     - **61.5 ps**
     -
     - **51.2 ps**
     - ``own-check-clocks-shard``, own limit 30 ps
   * - ``ref_clk`` insertion at its 119 sinks, mean
     - 225.9 ps
     -
     - 140.0 ps
     - ``own-check-clocks-top``

The port-register skew is what the chip sees at the ports. Inside the block
the own checks on r18's layouts miss their limits. The clock pins of shards
0 to 3, on the trunk's west branch, stand at 335.0 to 339.1 ps at SS, and
those of shards 4 to 7 at 310.0 to 319.4 ps. The registers of shards 0 to 3
thus stand 43.8 to 48.0 ps after the top's mean at SS (38.1 to 40.6 ps at
FF), outside the own window of 30 ps, and those of shards 4 to 7 18.9 to
28.3 ps after it (17.7 to 25.4 ps at FF). The top's skew of 98.8 ps at SS
lies between ``u_dispatch.east_valid[5]`` and ``u_merge.station_op_code[18]``,
and the partition's 61.5 ps between the engine's image-word registers
(``u_engine.g_image[1].word[285]`` at 414.6 ps) and the ingress queue
(``u_ingress.g_storage[0].stored[20]`` at 353.1 ps). Both misses stand in
``signoff/pending`` as ``clock_skew``. The two clock buffers that the top's
closing ECO placed beside two register clock pins, to bring their slew under
the limit, stand outside the tree that the flow built and balanced.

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
1.0 ns and check no hold there, and r18's top sign-off run leaves 839.9 ps of
that bound at SS on ``ref_rst_n`` and 895.7 ps on ``core_rst_n``.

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
every port. In r18's top sign-off run shift setup passes with +294.9 ps at
SS, on a register-port path that is no part of a chain, and the chain outputs
with +5,305.2 ps (``scan_out[14]``). Shift hold passes with +25.6 ps at SS,
on a chain link inside the top (``u_event.staged_invalid`` to the scan input
of a reorder-buffer flop of ``u_merge``), and +5.1 ps at FF, on
``op_data[0]`` into ``u_shard2``. The chains' worst at FF is +6.9 ps, on a
link inside the top (``u_dispatch.east_valid[4]`` to
``u_merge.station_op_code[18]``), and into a shard +10.0 ps, on
``scan_in[1]`` of ``u_shard0`` (extracted from the run's endpoint lists). A
shift simulation of r18's netlists passes a pattern through all 17 chains,
with 256 bits compared in each and 0 wrong (``make scan-sim-top`` with
``SCAN_FINAL``, ``build/scan_sim_final``). In functional mode the core
chains' ports keep a budget of 200 ps outside, because the shards time their
scan pins in every mode.

Power
-----

Power was measured in functional mode at TT with the activity of the
testbench's sustained workload (two lookups per cycle, one event per 16
cycles), by the power checks of r18's sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - part
     - power
     - source
   * - block
     - 554.3 mW
     - r18's top sign-off run
   * - eight shards
     - 539.2 mW
     - each shard at its own run's 67.4 mW
   * - sensor
     - 1.0 mW
     - its Liberty view, the requirements' 1 mW
   * - the top's own cells
     - 13.1 mW
     - internal 6.9 mW, switching 6.2 mW, leakage 0.1 mW, summed from the
       run's per-instance table (extracted)
   * - one shard
     - 67.4 mW
     - r18's partition sign-off run, 63.3 mW of it in its eight SRAMs

The parts add up to 553.3 mW, 1.0 mW less than the run's total. The run's
figure for its macros, 541.2 mW, exceeds the eight shards and the sensor by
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
r18's top sign-off run left inside the block, with the port of the worst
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
     - +26.5 ps (``hdr1_data[48]``)
     - +28.3 ps (``hdr0_data[22]``)
   * - ``hdr*_ready``, ``res*_valid``, ``res*_data``
     - out
     - 450 ps
     - 4.0 ns
     - +32.3 ps (``res1_valid``)
     - +109.9 ps (``hdr0_ready``)
   * - ``evt_valid``, ``evt_data``, ``evt_resync``
     - in
     - 550 ps
     - 4.0 ns
     - +11.6 ps (``evt_data[74]``)
     - +28.5 ps (``evt_data[123]``)
   * - ``evt_credit``, ``evt_link_up``
     - out
     - 550 ps
     - 4.0 ns
     - +41.1 ps (``evt_credit``)
     - +118.1 ps (``evt_link_up``)
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 4.5 ns
     - 4.0 ns
     - +4,549.4 ps (``reg_addr[3]``)
     - +28.6 ps (``reg_wdata[29]``)
   * - ``reg_ack``, ``reg_rdata``, ``reg_error``
     - out
     - 4.5 ns
     - 4.0 ns
     - +4,864.5 ps (``reg_rdata[20]``)
     - +92.0 ps (``reg_rdata[4]``)
   * - ``scan_in[0:15]``
     - in
     - 200 ps
     - 4.0 ns
     - +329.3 ps (``scan_in[10]``)
     - +10.0 ps (``scan_in[1]``)
   * - ``scan_out[0:15]``
     - out
     - 200 ps
     - 4.0 ns
     - +105.2 ps (``scan_out[14]``)
     - +84.0 ps (``scan_out[2]``)
   * - ``scan_in[16]``
     - in
     - 4.0 ns
     - 4.0 ns
     - +5,510.0 ps
     - +59.8 ps
   * - ``scan_out[16]``
     - out
     - 4.0 ns
     - 4.0 ns
     - +5,481.1 ps
     - +134.9 ps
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
     - +839.9 ps (``ref_rst_n``)
     - not checked

The slacks by port group were taken from the endpoint lists of r18's top
sign-off run (extracted), which give the worst path of each endpoint, so a
port that is never on an endpoint's worst path has no figure. The worst
setup of the event inputs, +11.6 ps from ``evt_data[74]`` into
``u_event.arrival_data[74]``, is also the worst setup of any flop in the
block, and flat timing misses it (Flat timing). The worst output setup of
both streams and of the event link starts at the core reset synchronizer
(``u_core_reset_sync.stage[1]``), which gates those outputs (chapter
Interface, Resets).

Partition budgets
-----------------

The shard's budgets, outside and inside, in each mode, and how they were
split from the routed placements are given in the chapter Specification
(Port budgets). The table below adds what r18's layouts use of them.
Outside is the worst of the eight placements in r18's top, and inside is
r18's partition.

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
     - 374.1 ps, ``u_shard7`` (``lkp_data[133]``), and ``u_shard6`` 373.5 ps, the other six 216.1 to 357.0 ps
     - 490 ps
     - 470.4 ps (``lkp_data[13]``)
   * - ``op_valid``, ``op_data``, ``core_rst_n``
     - func
     - 590 ps
     - 392.7 ps, ``u_shard1`` (``op_data[25]``)
     - 380 ps
     - 365.4 ps (``op_valid``), ``core_rst_n`` 224.3 ps
   * - every output
     - func
     - 690 ps
     - 632.1 ps, ``u_shard7`` (``ret_valid[0]``)
     - 280 ps
     - 231.7 ps (``scan_out[0]``), ``ret_data`` 171.7 ps
   * - ``scan_in``, ``scan_out``
     - shift
     - 6.0 ns
     - inputs 4,209.1 ps, ``u_shard7`` (``scan_in[1]``), outputs 5,310.9 ps, ``u_shard6`` (``scan_out[1]``)
     - 3.97 ns
     - inputs 470.4 ps (``lkp_data[13]``), outputs 231.7 ps (``scan_out[0]``)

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
     - 357.0 ps
     - 366.8 ps
     - 485.0 ps
     - 4,080.7 ps, 5,038.5 ps
   * - ``u_shard1``
     - 357.0 ps
     - 392.7 ps
     - 507.4 ps
     - 4,078.2 ps, 5,067.8 ps
   * - ``u_shard2``
     - 216.1 ps
     - 217.3 ps
     - 283.2 ps
     - 4,077.8 ps, 5,190.9 ps
   * - ``u_shard3``
     - 227.0 ps
     - 372.6 ps
     - 362.5 ps
     - 4,135.0 ps, 5,182.0 ps
   * - ``u_shard4``
     - 226.2 ps
     - 254.3 ps
     - 398.1 ps
     - 4,088.6 ps, 5,218.5 ps
   * - ``u_shard5``
     - 246.1 ps
     - 259.3 ps (``core_rst_n``)
     - 522.9 ps
     - 4,202.6 ps, 5,182.0 ps
   * - ``u_shard6``
     - 373.5 ps
     - 355.5 ps
     - 601.9 ps
     - 4,144.3 ps, 5,310.9 ps
   * - ``u_shard7``
     - 374.1 ps
     - 362.5 ps (``core_rst_n``)
     - 632.1 ps
     - 4,209.1 ps, 5,237.2 ps

The outside figures follow the own budget check's method
(``tools/check_budgets.tcl``): an input's arrival at the shard's pin, or an
output's required time there, against the clock at that pin plus the
shard's insertion delay of 393.5 ps at SS, which the own clock check reads
without a driving cell on the shard's clock port. The own check on r18's
layouts reports the worst pin of each shard and direction, and every one
passes in both modes (``own-check-budgets-func``, ``-shift``). The split of
functional mode by port group is from a copy of that check that reports
each group (extracted), and its worst pins agree with the own check's. The
outputs' worst is ``ret_valid[0]`` in every shard. Like the own check, the
table leaves the scan pins out in functional mode, where they carry no data.
There ``scan_en`` is constant, ``scan_in`` reads 283.9 to 415.3 ps against
590 ps, and ``scan_out`` reads 538.5 to 764.7 ps against 690 ps, because it
ends at a lockup latch that borrows. In shift mode only the scan pins are
judged.

The inside figures in functional mode are each group's inside budget less
its worst setup slack at SS, in a session of r18's partition alone with its
sign-off constraints and the partition sign-off run's extraction
(extracted): +19.6 ps on ``lkp_data[13]``, +14.6 ps on ``op_valid``, +155.7
ps on ``core_rst_n``, +108.3 ps on ``ret_data[37]`` and +48.3 ps on
``scan_out[0]``, the last as in the sign-off run. In shift mode they are the
inside budget less the worst slacks of r18's partition sign-off run,
+3,499.6 ps on ``lkp_data[13]`` and +3,738.3 ps on ``scan_out[0]``.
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
unannotated or partly annotated, except the 4,669 that reach no load (2,048
unused SRAM read bits, 4 unread input ports and 2,617 outputs of inverters
and buffers), and on any unconstrained endpoint. Sign-off, by contrast, times
the top alone on the partition's timing views, and the partition alone with
its budgets.

The figures below are from ``make own-checks`` on r18's layouts
(``build/checks_r19``), with r18's partition in every copy. ``make handoff``
on the same layouts ran the four sessions again with identical logs
(``build/handoff/flat_timing.txt``). Every session has 0 unannotated and 0
partly annotated drivers and 0 unconstrained endpoints. Flat timing does not
run at TT. The sign-off figures are the worst slacks of r18's top and
partition sign-off runs, none of them negative. All figures are in ps.

============ =================== ================== =================== ===================
mode, corner flat setup WNS, TNS flat hold WNS, TNS sign-off, top alone sign-off, partition
                                                    setup, hold WNS     setup, hold WNS
============ =================== ================== =================== ===================
func, SS     **-19.9, -851.9**   +22.4, 0.0         0.0, +25.6          +3.9, +1.3
func, FF     +45.7, 0.0          +6.4, 0.0          +75.1, +5.1         +132.7, +2.4
shift, SS    +294.9, 0.0         +22.4, 0.0         +294.9, +25.6       +3,499.6, +1.3
shift, FF    +608.6, 0.0         +6.4, 0.0          +608.6, +5.1        +3,739.3, +2.4
============ =================== ================== =================== ===================

Shift mode gives sign-off's setup figures at both corners, on the 1.0 ns
bound of the register port (``u_regport.access_addr[1]`` to
``u_regport.held_data[15]`` at SS, and to ``u_counters.narrow_count[166]``
at FF). The worst hold lies inside the copies, at SS in both modes on
``u_engine.op_word[64]`` to ``u_engine.op_word[70]`` (+22.4 ps, alike in
several copies), and at FF on ``u_engine.g_image[1].word[109]`` to an SRAM
(+6.4 ps).
Functional setup at FF reads +45.7 ps flat against +75.1 ps at sign-off on
the same path, ``u_shard6/scan_out[1]`` to ``scan_lockup_13``. That
difference was not traced.

Functional setup at SS misses on the event inputs, with a TNS of -851.9 ps:
``evt_data[74]`` into ``u_event.arrival_data[74]`` reads -19.9 ps,
``evt_data[24]`` -19.7 ps and ``evt_data[102]`` -19.5 ps. Sign-off passes the
same path with +11.6 ps. The input delay of 550 ps counts from a reference
register, the one nearest the mean clock arrival. In sign-off, with the
shards behind their views, that reference stands at 640.9 ps at SS, the
mean that its clock check reports for the port registers. Flat timing takes
the mean over the shards' registers as well, which stand later because each
shard's own tree adds 393.5 ps to a clock pin at 310.0 to 339.1 ps, and its
reference is ``u_shard6/u_engine.g_image[0].word[33]`` at 716.7 ps. The capturing
register's clock arrives 612.1 ps after the edge, so 1,582.9 ps of arrival
meet 1,563.0 ps required. The flat slack is 31.5 ps below sign-off's while
the reference moves by 75.8 ps, and the rest of the difference was not
traced. The miss stands in ``signoff/pending`` as ``flat_timing``.

The worst path through each copy's pins in functional mode, flat against the
top alone on the views, with the difference. The figures on the views are
from the endpoint lists of r18's top sign-off run (extracted), which give
the worst path of each endpoint only, so a path out of a copy that is not
the worst at its endpoint is not seen. The worst are lookup lanes into the
copies and ``scan_out`` to the lockup latches at SS, and ``scan_in``,
``lkp_valid``, ``op_data``, ``ret_data`` and ``ret_op_code`` at FF:

============ ======================= ======================= ===================== ======================
copy         into, setup SS          out of, setup SS        into, hold FF         out of, hold FF
============ ======================= ======================= ===================== ======================
``u_shard0`` +130.4 / +186.1 (-55.7) +208.7 / +213.4 (-4.7)  +35.2 / +10.0 (+25.2) +65.0 / +70.4 (-5.4)
``u_shard1`` +130.6 / +186.2 (-55.6) +166.9 / +194.5 (-27.6) +47.2 / +15.5 (+31.7) +74.5 / +80.6 (-6.1)
``u_shard2`` +271.8 / +312.1 (-40.3) +40.7 / +71.9 (-31.2)   +15.7 / +5.1 (+10.6)  +18.1 / +24.8 (-6.7)
``u_shard3`` +268.8 / +322.5 (-53.7) +60.6 / +82.0 (-21.4)   +26.3 / +15.0 (+11.3) +26.0 / +32.5 (-6.5)
``u_shard4`` +237.0 / +294.3 (-57.3) 0.0 / +43.5 (-43.5)     +33.5 / +17.3 (+16.2) +15.4 / +21.9 (-6.5)
``u_shard5`` +259.9 / +309.0 (-49.1) +43.1 / +62.7 (-19.6)   +38.5 / +20.0 (+18.5) +48.6 / +53.9 (-5.3)
``u_shard6`` +135.7 / +197.5 (-61.8) 0.0 / 0.0 (0.0)         +15.2 / +12.0 (+3.2)  +11.3 / +17.5 (-6.2)
``u_shard7`` +135.1 / +197.1 (-62.0) 0.0 / +7.6 (-7.6)       +23.8 / +20.2 (+3.6)  +130.6 / +136.5 (-5.9)
============ ======================= ======================= ===================== ======================

Setup into every copy reads 40.3 to 62.0 ps lower flat, and hold into the
copies 3.2 to 31.7 ps higher. The views' setup and hold constraints at the
shard pins are scalar, written without driving cells, so they leave out the
slow edges at the end of the long spine wires, which flat timing sees. That
cause was traced on one lookup lane of release 1.0's layout, and not on
r18's. Setup out of a copy reads 4.7 to 43.5 ps lower flat, and the flat
0.0 ps of shards 4, 6 and 7 is a lockup latch that borrows. Hold out of the
copies reads 5.3 to 6.7 ps lower flat. Neither difference out of the copies
was traced on r18's layouts.

In shift mode each chain link across a shard boundary is timed flat. The
scan pins' worst paths at the 10 ns shift period, flat against the endpoint
lists of r18's top sign-off run (extracted):

============ =========================== =========================== ====================== ======================
copy         ``scan_in``, setup SS       ``scan_out``, setup SS      ``scan_in``, hold FF   ``scan_out``, hold FF
============ =========================== =========================== ====================== ======================
``u_shard0`` +5,629.9 / +5,665.6 (-35.7) +4,708.7 / +4,713.4 (-4.7)  +35.2 / +10.0 (+25.2)  +80.8 / +86.8 (-6.0)
``u_shard1`` +5,605.8 / +5,652.1 (-46.3) +4,666.9 / +4,694.5 (-27.6) +49.1 / +15.5 (+33.6)  +105.4 / +102.0 (+3.4)
``u_shard2`` +5,616.9 / +5,654.2 (-37.3) +4,540.7 / +4,571.9 (-31.2) +57.1 / +30.7 (+26.4)  +160.5 / +160.1 (+0.4)
``u_shard3`` +5,537.6 / +5,595.0 (-57.4) +4,560.6 / +4,582.0 (-21.4) +66.9 / +27.0 (+39.9)  +145.2 / +139.4 (+5.8)
``u_shard4`` +5,610.4 / +5,647.5 (-37.1) +4,488.8 / +4,543.5 (-54.7) +65.4 / +39.1 (+26.3)  +176.8 / +167.2 (+9.6)
``u_shard5`` +5,474.8 / +5,529.3 (-54.5) +4,543.1 / +4,562.7 (-19.6) +104.6 / +68.2 (+36.4) +173.8 / +173.4 (+0.4)
``u_shard6`` +5,557.5 / +5,595.8 (-38.3) +4,420.1 / +4,437.9 (-17.8) +105.0 / +78.3 (+26.7) +259.7 / +259.9 (-0.2)
``u_shard7`` +5,486.4 / +5,540.1 (-53.7) +4,489.8 / +4,507.6 (-17.8) +132.7 / +97.5 (+35.2) +159.6 / +155.0 (+4.6)
============ =========================== =========================== ====================== ======================

Setup out of shards 0 to 3 and 5 differs as in functional mode, path for
path. Setup into the copies reads 35.7 to 57.4 ps lower flat and hold into
them 25.2 to 39.9 ps higher, as in functional mode. Hold out of the scan
pins reads from 6.0 ps lower to 9.6 ps higher flat. The causes were not
traced.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff/``, with a
manifest that names the source, size, checksum and sign-off run of each
file. The sizes are those of ``make handoff`` on r18's layouts. Sizes are in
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
     - 160.1 M, 51.7 M
   * - LEF
     - ``lef/upp_top.lef`` (each supply's bumps as the ports of one pin),
       ``lef/upp_shard.lef``, ``sensor/pvt_sensor.lef``
     - 2.93 M, 64.3 k, 3.7 k
   * - Liberty
     - ``lib/upp_top_CORNER.lib`` for slow, typical and fast, from the top's
       layout and its SPEF at that corner, without driving cells,
       ``lib/upp_shard_CORNER.lib``, the partition's sign-off views, and
       ``sensor/pvt_sensor_ss.lib``, ``_tt``, ``_ff``
     - 370.6 k, 369.4 k, 369.1 k; 236.4 k, 236.3 k, 236.3 k; 6.0 k each
   * - netlist
     - ``netlist/upp_top.v``, ``netlist/upp_shard.v``, without tap, filler
       and decap cells, each also with supply pins and every cell
       (``_pg.v``), and the sensor's model ``sensor/pvt_sensor.sv``
     - 5.4 M (28.0 M), 3.9 M (9.1 M), 313
   * - SPEF
     - ``spef/upp_top.spef``, ``spef/upp_shard.spef``, one extraction for
       each level with the kit's one set of rules, read at every corner
     - 97.6 M, 55.7 M
   * - SDC, stand-alone
     - ``sdc/upp_top_MODE.sdc``, ``sdc/upp_shard_MODE.sdc`` for func and shift
     - 248.4 k and 228.1 k, 153.8 k and 151.5 k
   * - SDC, partition budgets
     - ``sdc/upp_shard_budgets_MODE.sdc`` for func and shift
     - 113.5 k, 111.2 k
   * - flat timing summary
     - ``flat_timing.txt``, the verdicts, figures and worst paths at the
       shard pins of the four flat timing sessions (Flat timing)
     - 33.7 k
   * - manifest
     - ``manifest.tsv``, every file with its source and run
     - 10.9 k

The sensor and the SRAM have no layout, so their cells in the GDS are empty.
``make handoff`` checks its own output: every LEF and Liberty view passes
with the same signal pins (511 at the top, 330 on the partition, 19 on the
sensor), every SDC file is plain SDC, and the top's GDS holds eight
instances of the partition. That check reads the partition's outline in the
GDS as 196.560 x 140.423 um, 23 nm taller than its LEF.
