Specification
=============

Tamandua-UPP is the user-plane session lookup block of the 5G core probe
chip. It takes two streams of parsed GTP-U headers, looks up the key of each
header in a sharded two-choice cuckoo table, and returns one result per
header in the order of its stream. The control-plane processor creates,
modifies and deletes sessions over a credit-based event link. The block runs
at 1.0 GHz in ASAP7 at the SS corner (0.63 V, 100 C) and sustains two
lookups per cycle while it absorbs one event every 16 cycles, which is 2.0 G
lookups/s. The chip carries two of these blocks.

The block is the top level ``upp_top`` with eight copies of one hardened
partition, ``upp_shard`` (``u_shard0`` to ``u_shard7``), and one hard macro,
the thermal and voltage sensor ``pvt_sensor`` (``u_sensor``). At first
synthesis it holds about 192,000 cells, against the 208,000 planned, and 64
SRAMs. What is seen at the ports and registers is specified in the chapter
Interface, the shard's ports, hash and slot word in the chapter Partition,
and the rules of the shard's lookup pipeline and insert engine in the
chapter Shard pipeline and insert engine. This document does not repeat
them.

Data flow
---------

A header enters the input register of ``upp_ingress``. Bits ``[2:0]`` of
the hash select the shard. They are computed from the pins in two halves,
one from the type and the upper 32 key bits and one from the lower 32 key
bits, and ``upp_dispatch`` joins the halves with one XOR. The H3 hash is
linear, so the result is exact. ``upp_dispatch`` then checks the credit of
that shard, allocates an entry in the stream's 32-entry reorder buffer and
sends the lookup on the dispatch bus. The bus carries two 71-bit lanes (type,
key and reorder index), one for each stream, and a valid bit for each shard
and stream. The shard hashes the key again for its two bucket indexes, which
the lane does not carry. It queues the lookup, reads both candidate buckets
in one cycle, compares the eight slots and every stash entry, and sends the
result on its return port. ``upp_merge`` writes the result into the reorder
buffer entry and releases results in order. An entry that is read out is
marked free one cycle later, and the ingress counts a returned result one
cycle late, which keeps ``res*_ready`` off the path to ``hdr*_ready``.

Column ``c`` of the floorplan holds shards ``2c`` and ``2c+1``. Shards 0 to
3 stand west of the sensor and shards 4 to 7 east of it. The dispatch bus
has one station for columns 0 and 1 and one at the centre for columns 2 and
3, and every shard has its own return station, so all shards have the same
latency. The operation bus has a station for the east shards only.

An event is taken into the port register of ``upp_event`` at the edge that
samples it and enters the event FIFO (``EVENT_CREDITS`` = 4 entries) at the
next edge. The splitter turns each event into two operations, one on the
TEID key and one on the UE key, and sends each to the operation queue of
the shard that its key hashes to, against an operation credit of that shard.
The event's credit goes back to the sender once its last operation is on
the operation bus. The shard's insert engine carries out the operations in
order and reports each outcome on its return port, from which
``upp_counters`` counts it.

Units
-----

Top units, about 22,270 cells in all at first synthesis (ASAP7, TT corner,
RVT cells). The two reorder buffers take 15,281 of them, because each of
their 64 entries chooses among the results of eight shards.

==================== ==========================================================
unit                 function
==================== ==========================================================
``upp_ingress``      input register, skid buffer, lookups in flight and ready
                     of one header stream (one instance per stream)
``upp_hash``         shard bits of the H3 hash, in five instances (two halves
                     for each stream and one for the event keys)
``upp_dispatch``     lookup credits (one counter per shard), reorder entry
                     allocation, dispatch register and its two stations
``upp_merge``        return stations, one 32-entry reorder buffer per stream,
                     output registers
``upp_event``        event FIFO, splitter, operation bus with its east
                     station, operation credits, link-up and resync control
``upp_counters``     lookup counters (64-bit), event and outcome counters,
                     ``STATUS`` and ``CONTROL``
``upp_regport``      ref_clk registers, register port and its crossing
``upp_sensor_if``    sensor interface on ref_clk
``clock_gate``,      wrappers of the kit's clock gate and of the
``sync_bit``,        synchronizers
``reset_sync``
==================== ==========================================================

Shard units, 21,188 cells per shard at first synthesis (yosys with abc on
the RVT SS libraries).

==================== ==========================================================
unit                 function
==================== ==========================================================
``shard_ingress``    hash of each arriving lookup, and one queue of
                     ``SHARD_QUEUE_DEPTH`` = 16 entries for both lanes
                     (two writes and one read a cycle, bypassed when empty)
``shard_lookup``     SRAM arbiter, slot compare, stash compare, held result,
                     result select
``shard_engine``     operation queue (``OP_QUEUE_DEPTH`` = 4), per-key state
                     machine, second hash copy for displaced keys, bucket
                     images and version guard, operation outcome
``shard_stash``      ``STASH_DEPTH`` = 16 entries in flops
``sram_256x128``     eight wrappers of ``fakeram_256x128``
==================== ==========================================================

``STASH_DEPTH`` is 16 because that brings the shard nearest its planned
24,000 cells. With 8 entries the shard has 17,044 cells. No logic is added
to bring the shard or the block to its planned size.

Pipeline and latency
--------------------

The latency of a lookup is counted in ``core_clk`` edges as the chapter
Interface counts it. Edge 0 samples the header with valid and ready high,
and the last edge is the first that samples ``res*_valid`` high.

==== ================================================================
edge stage
==== ================================================================
0    ingress register, and the two halves of the shard select from
     the pins
1    halves joined, credit check, dispatch register at the west end of
     the spine, reorder entry allocated
2    dispatch station (one for columns 0 and 1, one at the centre for
     columns 2 and 3)
3    shard input register
4    SRAM address captured (queue bypassed)
5    slot and stash compare registered
6    result register of the shard
7    return station of the shard
8    reorder buffer written
9    output register loaded
10   ``res*_valid`` first sampled high
==== ================================================================

Every shard passes one dispatch station and one return station, so every
shard takes 10 edges. The limit is 13 edges, which leaves room for one more
station each way. A second lookup for the same shard in one cycle waits in
the shard queue, so shard conflicts add cycles that the 13-edge figure does
not bound.

The dispatch credits of one shard cover its 16 queue entries. A credit
spent at edge 1 can be spent again six edges later, for every shard, and
both streams may spend credits of one shard in the same cycle, so the queue
is at least twice the round trip deep. A random workload on both streams
then sees almost no dispatch stall. The workload run prints the stall count.

A shard that receives a lookup in every cycle gives its engine no SRAM
cycle. Two mechanisms keep the engine supplied. One queue entry serves two
queued lookups with the same type and key, and a lookup whose type and key
equal the shard's held result takes no SRAM read. One heavy flow on both
streams therefore leaves at least every other cycle to the engine. Only when
the distinct keys of one shard carry a whole stream do the engine's
operations wait, and then the event link waits as the chapter Interface
describes (Throughput).

Table and capacity
------------------

Each shard holds two subtables of 256 buckets. A bucket has four slots, one
in each of four SRAMs at the bucket's address, so a shard has 2,048 slots
and the block 8 x 2 x 256 x 4 = 16,384 slots. The stash adds
``STASH_DEPTH`` = 16 entries per shard (128 in the block), of which parked
keys use some. A bucket write writes all four slots and increments the
bucket's 4-bit version.

The capacity is stated as 16,384 slots plus 8 x 16 stash entries. Random
keys do not fill every slot. Keys per shard follow a binomial distribution, so
the fullest of eight shards receives about two standard deviations (some 90
keys) more than the mean, and a two-choice, four-slot table with a 32-move
bound rejects its first insert below full load. The fill run loads the table
with random keys and prints the number of keys at the first rejected insert
(``FIGURE keys_at_first_reject``). That figure, not the slot count, is the
number to set against the required 16,384 keys. Five fills gave these
figures:

======================================= ==================== ===============
fill                                    keys at first reject short of 16,384
======================================= ==================== ===============
seed 1 (run top_r02_place)              15,682               4.3%
seed 2, without the event port register 14,979               8.6%
seed 3, without the event port register 15,452               5.7%
seed 5, without the event port register 15,531               5.2%
another random fill                     14,821               9.5%
======================================= ==================== ===============

The spread over these five fills is 4.3% to 9.5% short of the required
16,384 keys. Each figure is one measurement and bounds nothing, so another
set of keys can reject earlier.

The work of the engine for one operation is bounded as the chapter Shard
pipeline and insert engine gives (Operation timing). The churn run measures
the sustained event interval near full load. It fills the table with 14,900
random keys (91% of the slots) three times, from fill seeds 17, 18 and 19,
and on each fill runs 16,000 cycles with two lookups a cycle and one event
due every 16 cycles, deletes of present keys and creates of fresh ones in
turn. It prints the worst fill's cycles per event
(``FIGURE event_interval_cycles``) and fails above 16. At that load the
fullest shard's stash can fill, and creates are then rejected as table full
(10 in the measurement on fill 17).

Clocks, resets and modes
------------------------

=========== ========= ============= ==========================================
clock       period    uncertainty   domain
=========== ========= ============= ==========================================
core_clk    1.0 ns    30 ps setup,  lookups, events, table, counters
                      8 ps hold
ref_clk     10.0 ns   300 ps setup, register port, sensor interface, sensor
                      8 ps hold
=========== ========= ============= ==========================================

The two clocks are asynchronous. Each pin reset passes its own
``reset_sync``. The register port crosses through three ``sync_bit``
instances, which carry the synchronized core reset state into ref_clk, the
request level into core_clk and the acknowledge back into ref_clk. The
ref_clk side holds the write flag, the address and the written bit
(``CONTROL[0]`` is the only core bit that is written) from the start of an
access. The core_clk side's 32-bit read register is not reset and loads only
on a read, at the edge at which the acknowledge rises. The core reset state
reaches ref_clk through two flops, and the ref_clk side checks it one edge
after it first samples a request, so an access that starts just after the
core domain leaves reset may still fail, as the chapter Interface gives
(Register port). The ref_clk synchronizers of the core reset state and of
the acknowledge are not reset by ``ref_rst_n``, which is why a ref reset
alone makes no core access fail.

Each counter counts in 16-bit segments, with the carry between segments
registered, and a register read waits while a carry is pending. The low and
high words of a 64-bit count therefore always agree, as the chapter
Interface requires (Registers). A formal check proves this by k-induction
of depth 2 with smtbmc and z3 (``tests/formal/counters.sby``, run by
``make -f tests/formal/formal.mk formal-counters``), because no simulation
reaches the carry into the high word.

Each domain has its own reset, ``core_rst_n`` and ``ref_rst_n``. A reset is
asserted and released asynchronously at the pin and passes through
``reset_sync``, which is a chain of plain flops, so every design flop resets
synchronously. The ASAP7 scan flops have no asynchronous reset. The core
reset reaches the shards through one register of the top, shared by all
eight shards, and one register inside each shard, so a shard enters and
leaves reset two edges after the top. The minimum length of each reset, the
first cycle after release at which a transfer is accepted, and the effect
of each reset alone are given in the chapter Interface (Resets). After every
core reset each shard writes zero to all 256 addresses of its eight SRAMs,
and ``hdr*_ready`` and ``evt_link_up`` stay low until every shard reports
``clear_done``.

=========== ============================== ================================
mode        clocks                         settings
=========== ============================== ================================
func        core_clk 1.0 ns, ref_clk 10 ns ``scan_en`` = 0
shift       both clocks 10 ns              ``scan_en`` = 1
=========== ============================== ================================

Scan
----

Every flop is a scan flop, and every register array is clock gated through
``clock_gate``, whose test enable is ``scan_en``, except the registers that a
port input loads: the header head and skid registers and the result output
registers take ``hdr*_valid`` and ``res*_ready`` as data enables, since a
clock gate is clocked ahead of its registers and its enable would have less
of the cycle than the port's budget leaves. The event port's data register
loads in every cycle, and its valid bit says whether it holds an event. Each shard has two chains
on core_clk. The top has sixteen core_clk chains, each made of one shard
chain and a share of the top's core_clk flops, and one ref_clk chain, which
gives the 17 scan ports of the chapter Interface. No chain ends on the first
stage of a synchronizer. A chain that passes from one clock tree to another
does so through a lockup latch. A scan shift simulation passes a pattern
through every chain.

Floorplan
---------

The main sizes follow from the SRAMs, the 56% shard utilization fixed for
die cost, and the 2:1 outline of the top. The figures below are the first
estimate and are resized from the first synthesis.

========================== ==================== ======================================
item                       size                 origin
========================== ==================== ======================================
SRAM ``fakeram_256x128``   16.72 x 84.0 um      platform macro, pins on M4 on one
                                                long edge
SRAM pair and channel      49.14 um pitch       two SRAMs facing a 15.7 um channel
shard                      196.56 x 133.92 um   SRAM row width, 56% utilization
channel between shards     9.0 um               at most 10 um
spine                      120.42 um            2:1 outline, tracks past the sensor
top                        815.40 x 390.42 um   two rows of four shards and the
                                                spine (2.09:1)
sensor                     30 x 30 um           analog macro at the spine center
sensor keep-out            5 um all round       placement blockage, 40 x 40 um
========================== ==================== ======================================

Shard
^^^^^

The eight SRAMs stand in one row along the shard's outer edge, in four
pairs. The first SRAM of a pair is mirrored (FN) and the second is not (N),
so the pins of both face a shared channel, which holds the slot compare
logic of those SRAMs and the hold buffers that their pins need at every
corner. A channel narrower than about 14 um leaves no room for the tap cells
beside the pins, so a pair takes 2 x 16.72 + 15 um, and four pairs 194 um.
The shard is 196.56 um wide, a pair pitch of 49.14 um with 15.7 um channels.

The height follows from the utilization. The core is 196.56 x 131.76 um
(25,899 um²). At 56% it holds 14,503 um² of cells, taps and macros, of which
the SRAMs take 8 x 1,404.5 um² = 11,236 um². That leaves 3,267 um² for the
logic, about 0.14 um² for each of the 24,000 estimated cells, in the 47.8 um
logic band between the SRAM row and the spine edge. The band holds the
queue, stash, engine and result logic. Every signal pin is on the spine edge
on M5: the dispatch, operation and return ports in its west half, the clock
pin at the middle and the scan pins at the east end. The shard routes M2 to
M6, with M1 and M2 followpins and M5 and M6 straps, and its power pins on M6.

Top
^^^

Four shards and three channels take 4 x 196.56 + 3 x 9.0 = 813.24 um,
and with the core margin the top is 815.40 um wide. An exact 2:1 outline
would give a 140 um spine. The spine is 120.42 um, which makes the outline
2.09:1, because the buses need much less. At the sensor the keep-out takes
40 um of the spine's height and leaves 40.2 um on either side. The
horizontal layers M2, M4 and M6 (pitches 36, 48 and 64 nm) give about 2,900
tracks on M4 and M6 alone in that height, against some 600 signals that pass
the sensor: the dispatch bus (142 bits and 16 valid bits), the return ports
of the four east shards (4 x 82 bits), the operation bus and the credits.
The top's own cells fill only a few percent of the spine.

The south row is mirrored about the x axis, so every shard's pin edge faces
the spine. Rows exist only in the spine, and the channels hold no cells.
Header and result pins are on the west edge within the spine's mouth. The
event link comes in on the north edge above the channel between columns 0
and 1, and the register port, clocks and resets above the center channel.
Those wires come down the channels or cross the shards on M7. The dispatch,
merge and event logic sit at the west end of the spine, and the counters
and register port near the center. The top routes M2 to M7, and M8 and M9
carry power.

The sensor stands at the spine center with a 5 um hard placement blockage
around it. Its LEF blocks M1 to M6 over the whole macro and puts its signal
pins on M7 at its north edge, so no signal shape below M7 lies over it.

Outlines at RTL freeze
^^^^^^^^^^^^^^^^^^^^^^

The RTL is frozen at commit 709fecc. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. One
has been made since: commit 238fcd8, for the four-state reset simulation,
which Icarus could not compile on the packed counter and credit arrays; the
function is unchanged. The
outlines below are those of the flow settings at freeze
(``flow/upp_shard/config.mk``, ``flow/upp_top/config.mk``), and they replace
the first estimate in the table above.

========================== ========================= ==================================
item                       outline                   at freeze
========================== ========================= ==================================
shard die                  196.56 x 140.40 um        core 196.56 x 138.24 um, 56%
                                                     utilization at placement
channel between shards     9.72 um                   at most 10 um
spine                      120.42 um
top die                    817.56 x 403.38 um        core 815.40 x 401.22 um
                                                     (1.08 um margin), 2.03:1
========================== ========================= ==================================

Power
^^^^^

VDD and VSS bumps each stand on a 40 um grid, offset by half a pitch, with
M9 and M8 straps under them and M7 stubs down to the shards' M6 pins and to
the spine grid. The sensor has its own rail ``VDD_SNS`` at core voltage from
two dedicated bumps above it, with ground on the common ``VSS``. For IR
each SRAM counts 5 mW and the sensor 1 mW, and power density is about
2 W/mm², so the grid is sized from the first power figure. Sign-off IR is
fed at the bump points only.

The power-grid stage builds the stock grid (M7 straps every 10 um, M8 and M9
straps of 2 and 4 um under the bump rows and columns), places the bumps on
it, and then replaces everything above M7 by the bump grid
(``flow/upp_top/bump_grid.tcl``), which the top's first ECO built in release
1.0. The routed top's drop with the stock grid was 6.0% on VDD and 7.0% on
VSS. A shard
draws about 68 mW, and the static analysis feeds a hardened block's current
in at the middle of each of its supply pins, so each shard's current enters
the top's grid along one vertical line through its centre, 10 to 23 um from
the nearest bump column of each net. The bump grid carries it there:

=========================== ===================================================
part                        bump grid
=========================== ===================================================
bumps                       16 um pads; a pin on each M9 strap of the bump's
                            net under the pad; the bottom rows that the first
                            grid's straps did not reach get bumps too
M9                          4 um straps every 5 um, in bands of four of one
                            net centred on each bump column
M8                          1.7 um rows over each shard row, one for each M6
                            pin, the pair's lower pin's row below the pair
                            and the upper pin's above it, 1 um apart; rows of
                            the same width alternating in the spine
M7                          a 0.608 um pad at the centre of every shard M6
                            pin, from the pin to its M8 row, or beside the
                            other net's strap where one crosses the centre
V6                          seven columns of cuts at the deck's spacing under
                            every M7 strap and pad (the flow's arrays have two)
=========================== ===================================================

The deck limits M8 and M9 to 4 um of width, with 1 um between wide shapes,
and M7 to 0.64 um, never an even multiple of 32 nm.

The static IR limit of 2% per rail is shared between the levels, because
their drops add.

=============================== ========= ======================
part                            share     at 0.63 V
=============================== ========= ======================
inside a shard, VDD and VSS     0.5%      3.2 mV
top, VDD and VSS                1.5%      9.5 mV
top, ``VDD_SNS``                1.5%      9.5 mV
=============================== ========= ======================

Port budgets
^^^^^^^^^^^^

Port budgets count from the mean clock arrival at the block's registers, so
the clock tree's insertion delay is not in them. What remains inside is the
clock-to-output or setup of the port register and the wire to the pin, and
port registers sit next to their pins.

=============== ========= ========== ==================================================
ports           outside   inside     inside path
=============== ========= ========== ==================================================
``hdr*``,       450 ps    520 ps     west pins to the ingress and output registers at
``res*``                             the west end of the spine
``evt*``        550 ps    420 ps     about 135 um down a channel to the event registers,
                                     with about 95 ps clock-to-output and 75 ps of wire
``reg*``        4.5 ns    5.2 ns     north pins to the register port near the center
all, shift      4.0 ns    5.7 ns     40% of the 10 ns shift period outside, and 5.97 ns
                                     on core_clk ports, whose uncertainty is 30 ps
=============== ========= ========== ==================================================

The inside figure is the period less the outside budget and the setup
uncertainty.

The shard's budgets are given below, from the mean arrival of core_clk at
its registers. The top delivers core_clk to each shard's clock pin earlier
than to its own flops by the shard's insertion delay, as the shard's timing
view gives it, so the same reference holds on both sides. One set serves all
eight placements. The top's own check measures what each placement uses
outside, and the partition's sign-off holds its routed layout to the inside
figure.

============================================= ========= ========== =========================================
shard ports                                   outside   inside     what limits it
============================================= ========= ========== =========================================
``lkp_valid``, ``lkp_data``                   480 ps    490 ps     inside, the repeat-key compare behind
                                                                   each lookup lane's input
``op_valid``, ``op_data``, ``core_rst_n``,    590 ps    380 ps     inside, ``op_valid`` into the operation
``scan_in``, ``scan_en``                                           queue's enables
every output                                  690 ps    280 ps     outside, ``ret_valid`` of the east
                                                                   shards to the merge stations
every port, shift mode                        6.0 ns    3.97 ns    outside, a chain that leaves a shard
                                                                   through a lockup latch, which opens
                                                                   half a period later
============================================= ========= ========== =========================================

The first budgets gave each side 350 ps, for a register one spine segment
away. The routed top (top_r06_route) needed up to 659 ps outside for the
outputs of shards 6 and 7 and 540 ps for their lookup inputs, while the routed
shard (shard_r12_eco) needs at most 264 ps inside for an output and 472 ps for
a lookup input, so the budgets were split again from those figures. The flow
still builds the shard with 350 ps outside on every port, which left it more
room inside than sign-off now allows. The lookup inputs of shards 6 and 7
still miss their 480 ps at the routed top, which the flat timing run confirms.

At the top's sign-off a shard is timed by its timing views, which
``write_timing_model`` writes from nominal delays. The constraints' 5% derates
do not reach them: the setup of ``lkp_data[18]`` is 13.7 ps in the slow view
with or without them. The views that sign-off reads (``make
upp_shard-abstract-signoff``, ``tools/view_margins.tcl``) are therefore the
ECO's views with each input's setup and hold constraints raised by what the
derates cost that input inside the shard: the worst slack of the paths from
the pin without derates, less that with them, in a session of one corner
loaded as the view's was, but with every input delay taken from the clock's
ideal edge. The constraints give the input delays from a register inside the
shard, whose clock path the derates would otherwise also charge: with it,
``scan_in[0]``'s hold margin read 36.7 ps instead of 19.2 ps, and the top's
sign-off missed a hold that flat timing meets by 16.7 ps. In the slow view the
margins reach 33.2 ps of setup on ``lkp_data`` (30.6 ps on ``lkp_data[18]``),
66.7 ps on ``scan_en`` and 27.6 ps of hold on ``op_data``; the typical view's
reach 48.5 and 20.1 ps, the fast view's 39.4 and 15.7 ps. The delay arcs of
the outputs are unchanged, since the top derates them as it derates every
cell. The top's flow, its ECO and the own checks that time the top alone read
the plain views. Each pin's constraint thus becomes that of its worst derated
path; its rise and fall values take the same margin. The views stay scalar, so
a slow edge at a shard pin does not reach the shard's first cell. Flat timing
of both levels carries it. With the top's nets that reach a shard pin joined
to each copy's port net, so that every net is annotated, the lookup inputs of
shards 6 and 7 miss setup at SS by up to 55.8 ps flat (``u_shard7/lkp_data[9]``:
a 386 ps edge at the pin, and 94.1 ps in the hold buffer behind it), where the
top's sign-off on these views passes them with +12.2 ps or more (integration notes,
"Flat timing"). The top's threshold swaps (``make upp_top-eco-vt``) took the
paths into the shards from both, and its last swaps (``make upp_top-eco-swap``)
took their lists from the top alone on these views.

Model checking
--------------

The credit loops and the move protocol were model-checked in Murphi with
Rumur before the shard RTL was written. ``make model`` runs three models in
``model/`` with four threads, and fails on any violation or on a run that
gives no verdict within 300 s. ``make -f model/model.mk
model-counterexamples`` shows that the variants listed below are rejected.
In every model a message or input that the receiving state does not expect
is an error, idle fields are undefined, and a liveness property requires
that every reachable state can return to idle. The times below are from one
run on a shared machine and vary with its load.

=============================== =============================================== =========== ====== =======
model                           size                                            states      time   verdict
=============================== =============================================== =========== ====== =======
``event_link.m``                2 event credits, 2 shards, operation queues     1,675,256   27 s   pass
                                of 2
``dispatch.m``                  2 streams, 2 shards, queues of 2, reorder       2,921,323   69 s   pass
                                buffers of 2, 2 keys
``shard_cycle.m``               2 buckets per subtable, 1 slot, stash of 2,     122,942     4 s    pass
                                3 keys, 2 moves (1 for a retry)
``shard_cycle.m``, 4 keys       as above with 4 keys                            2,257,377   109 s  pass
=============================== =============================================== =========== ====== =======

Event link and operation credits
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``event_link.m`` models the sender, the two wires as ordered channels (all
event link signals have the same delay each way), the event FIFO, the
splitter, the operation bus, the operation queues and their credits, a core
reset alone and any number of sender restarts. The shards enter reset after
the top, and the top drops the operation credits that they return meanwhile.
It checks that credits in the sender's hands, on the wire and in the FIFO
never exceed the FIFO, that operation credits always equal the free queue
entries, that events and operations arrive in order, and that no event that
a sender sent against a credit is discarded.

As first written, the resync rule lost events. A restarted sender received
credit pulses that the block had sent before it saw the pulse, counted them,
and sent events that arrived during the resync and were discarded. A second
restart within one round trip lost events in the same way, because the
block could finish the first resync before the second pulse arrived. Both
traces are kept in ``tests/cases/model_event_link.txt``. The model passes
with these rules:

- After pulsing ``evt_resync`` the sender ignores ``evt_credit`` and sends
  nothing until it has seen ``evt_link_up`` low, and counts credits from the
  next rise. A sender that sees ``evt_link_up`` low when it restarts sends no
  pulse and waits for the rise.
- The block ignores a pulse that arrives while ``evt_link_up`` is low (in
  reset, during the clear or during a resync). After a resync it holds
  ``evt_link_up`` low for at least the sender's round trip, so that every
  pulse sent before the sender saw the fall arrives while the link is low.

Dispatch credits
^^^^^^^^^^^^^^^^

``dispatch.m`` models both streams with their reorder buffers and dispatch
registers, the per-shard lookup credits, the dispatch bus, the shard queue
with same-key pairing (one read and two credits), the credit wire and the
return bus, ``res*_ready`` low for any time, and a core reset that reaches
the shards after the top, which drops what the shards return meanwhile. It
checks that credits always equal the free queue entries, that every waiting
reorder entry has exactly one lookup in flight, that a result lands only in
the entry that waits for it, and that results leave in order. It found no
violation.

Lookup pipeline and insert engine
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``shard_cycle.m`` fires one rule per clock cycle, in which any key or none
reaches the head of the lookup queue. It models the SRAM read in cycle r and
the compare in r+1 with the stash of r+1, the held result and its clearing,
the engine's search, free-slot write, walk with the victim moved into the
stash at the same edge, parking at the move bound, the parked placement and
the retry walk after a delete, modify and delete in a slot or in the stash,
the overlapped read of one subtable with the write of the other, and the
version guard. Two hash stand-ins are explored in one run. In the first all
keys share one bucket pair, so walks return to the bucket they started in
and end parked. In the second one key has its own bucket in subtable 1. The
checks are that a key that is present and not under an operation is always
found, that a key under an operation is seen before or after it and never
before once after was seen, that no key is stored twice, that every key not
under an operation is in exactly one place, that keys sit only in their own
buckets, and that a valid held result always equals the table. Three keys
never produce two parked entries, so the retry walk of a second parked entry
is checked in the run with four keys.

The model proved this move order. The engine reads and writes the SRAMs only
in a cycle without a lookup read. A victim is written into its stash entry
at the same edge at which its slot is overwritten, and a stash entry is
freed at the same edge at which its key is written into a slot. A lookup
therefore reads either before that edge, and finds the key in the SRAM, or
after it, and finds it in the stash or the slot one cycle later. A lookup
needs only the one-cycle stash compare and never the bucket version.

The version guard is needed by the engine alone, and only in one place.
Within a walk every bucket is read after the engine's last write to it,
because reads and writes alternate between the subtables, so no walk step
ever re-reads. After a delete, the parked entry placed in the freed bucket
would be written from the image read before the delete, and there the
guard forces the re-read. ``tests/cases/model_shard_cycle.txt`` keeps the
traces of three designs that the model rejects: a stash entry freed one edge
before the slot write (a present key is missed), an engine without the
version guard (the parked placement works from the pre-delete image), and a
held result loaded at the edge of a table write (a stale miss).

What the models leave out
^^^^^^^^^^^^^^^^^^^^^^^^^

``event_link.m`` uses 2 credits, 2 shards and queues of 2 instead of 4, 8
and 4, and numbers events modulo 2, which finds a lost, repeated or swapped
event but not a longer reordering. It has no time. The table clear is taken
to outlast every message on the wires, and the resync's minimum low time is
modelled as "every pulse sent before the sender saw the fall has arrived".
At most two pulses are on the wire at once. The engine may wait any number
of cycles, outcomes are not modelled, and ``ref_rst_n`` and the register
port are left out because they do not touch the link.

``dispatch.m`` uses queues of 2 instead of 16 and reorder buffers of 2
instead of 32, and its channels have any delay, so it checks credits and
order but not throughput or latency. The held result and the table
contents are left to the cycle model.

``shard_cycle.m`` uses one slot per bucket, because three keys on two-slot
buckets never walk. A run with two slots (213,340 states) and one with a
bound of 3 moves (124,046 states) also pass. Operations reach the engine one
at a time, so the operation queue is not modelled, and the lookup queue is
replaced by a free choice of key in every cycle. A paired entry is one read
with two answers, which the model counts as one lookup. The H3 hash is
replaced by the two stand-ins above. Bucket versions are not stored as 4-bit
numbers. The guard is modelled as "the image is older than the last write
of its subtable to that bucket", which is a version compare without wrap.
Reset, the table clear and the outcome codes are not modelled. The engine's
SRAM read returns in the next cycle, and any longer engine pipeline is
covered because the engine may wait any number of cycles between steps.

Surviving mutants
-----------------

The sign-off command's mutant check has left three survivors, partition mutant
91 and top mutants 94 and 98. No test can catch them, because each changes
state that the design overwrites before it reads it. ``make -f
tests/formal/formal.mk formal-survivors`` proves this with abc pdr and fails
on any other verdict, on an error and on a time-out of 600 s. The sign-off
command does not read these proofs and counts each as a survivor. In r18's
sign-off runs the partition caught 19 of 20 control mutants (survivor 91)
and the top 19 of 20 (survivor 98), against 14 of 20 required; the top's
run set mutant 94 aside, without proof, by its rule for changes that touch
only a RAM's idle pins, unused reads, word order or scan mode, and drew
another.

====== ========= =============================== ========================== =====
mutant level     change                          proof                      time
====== ========= =============================== ========================== =====
91     partition ``shard_ingress.sv`` line 192,  ``formal-survivors``,      5 s
                 queue entry 12 written when     ``ingress.sby``
                 nothing is stored
94     top       ``shard_engine.sv`` line 695,   ``formal-survivors``,      4 s
                 bit 5 of ``moves`` set by a     ``engine.sby`` (with 98)
                 delete's write
98     top       ``shard_engine.sv`` line 692,   ``formal-survivors``,      4 s
                 bit 1 of ``read_mask`` set in   ``engine.sby`` (with 94)
                 the write state
====== ========= =============================== ========================== =====

Mutant 94 (``u_shard1.u_engine``) sets bit 5 of the move count when a delete
writes its bucket. The count is read only when a walk plans its next move,
and every walk, the retry of a parked entry included, starts with an
evaluation in the search or retry phase that clears it. After a delete's
write the engine places a parked entry or picks one to retry, and neither
plans a move, so the bit is cleared before it is read. ``engine_props.sv``
asserts that no move is planned between a delete's write and the next
evaluation in the search or retry phase.

Mutant 98 (``u_shard4.u_engine``) sets bit 1 of the read mask that the write
state loads. This changes only the re-read after a version guard mismatch in
subtable 0, which then reads both subtables. The extra read loads image 1 of
the engine, and ``engine_props.sv`` asserts that image 1 is not used before
the design's own next read of subtable 1 loads it again. The property file
keeps the mutant's mask bit in a register of its own, so the proof runs on
the unmutated engine. The extra read also changes the read data of the four
subtable 1 SRAMs in a cycle without a lookup read. That data reaches the
shard's ``ret_data`` only while ``ret_valid`` is low, and the top's return
station loads ``ret_data`` only with ``ret_valid``. This part of the argument
rests on ``shard_lookup.sv`` and ``upp_merge.sv`` and is not proved.

The engine proof assumes only that ``scan_en`` is low. Every other input of
``shard_engine`` is free, its reset included, and the proof starts from any
state. Under k-induction with smtbmc and z3 at depth 40 the engine
properties did not finish within 600 s, so only the pdr proof is kept.

Mutant 91 (``u_ingress.g_storage[12]`` of the partition) writes entry 12 of
the shard's lookup queue whenever the write pointer stands at 12, also in a
cycle that stores nothing. The entry at the write pointer is free unless the
queue holds 16 lookups. A full queue issues its head in every cycle while
``ready`` is high, so that entry is read before the edge that overwrites it
and is free after that edge. ``ingress_props.sv`` asserts that a rewritten
entry is never among the queued lookups until a real write replaces it.

The queue proof assumes the top's rules for the shard's lookup port. The
shard starts in reset and receives no more lookups than it holds credits,
which start at 16 and come back through ``lkp_credit``. No lookup arrives
while ``ready`` is low, and ``ready`` falls only in the cycle after a reset
cycle, as ``clear_done`` does. ``scan_en`` is low. A credit returns one cycle
after ``lkp_credit``, sooner than the top's stations return it, so the model
covers the top's dispatch. Mutant 91 is unobservable only under these credit
rules. The partition's own ports do not enforce them, and at the partition
level it remains a survivor. The proof also asserts the queue's bookkeeping,
which relates the pointers to the count and the credits to the queued and
returning lookups. With it the proof took 3 to 5 s in three runs. Without it
one run took 132 s, and an equivalent form of the property did not finish in
1800 s.

``formal-survivors-bad`` weakens one condition of each proof and fails
unless every variant gives a counterexample, which shows that the proofs are
not vacuous. ``search`` lets only an evaluation in the search phase clear
the mark of a delete's write, and pdr finds a retry walk that plans a move
at step 8. ``reread`` counts the evaluation after a re-read as a use of
image 1 and fails at step 3, so the extra read of mutant 98 is reachable.
``sticky`` never clears the mark of a rewritten queue entry, and a bounded
check of depth 22 with smtbmc and z3 finds the entry queued again at step 9.
The three variants take 38 s together. The times in the table and this one
are from one run on a shared machine, whose load changes them.
