shard_r06_route: first routing of the shard
===========================================

The flow of shard_r05 with every input driven by the top's BUFx4, the clock too (the sign-off's
``sdc`` check asks for a driver on each input), taken through global and detailed routing.

Clock tree and repair::

    [INFO RSZ-0046] Found 1237 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3058 hold buffers.
    worst slack max 12.27
    worst slack min 5.82

Global routing, with its own repair::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          2404348        557029           23.17%             0 /  0 /  0
    [INFO RSZ-0046] Found 300 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 200 hold buffers.
    [INFO FLW-0009] Clock core_clk slack 0.528

====================== ============= ============= =============
figure                 placement     clock tree    global route
====================== ============= ============= =============
setup WNS (slow)       +67.8 ps      +12.3 ps      +0.5 ps
setup TNS (slow)       0             0             0
hold WNS (fast)        -11.4 ps      +5.8 ps       +6.0 ps
overflow               n/a           n/a           0
cells                  24,414        28,685        28,894
SLVT share             7.6%          7.0%          6.9%
utilization            56.0%         57.6%         57.7%
====================== ============= ============= =============

The worst path after global routing is in the RTL: ``u_engine.source_index[0]`` selects the write
word and fans out to about 200 pins through four buffers (435 ps), before six gates of the
multiplexer into ``u_engine.write_word[14]`` (1,258.8 ps arrival, 1,259.4 ps required). Its capture
flop is also clocked 109 ps before the launching one.

Detailed routing left 11,864 violations after its first pass, mostly on M2 (3,255 end-of-line
keep-outs, 1,245 shorts), and 1,713 after its second, 55 minutes in on 8 threads of a loaded
machine::

    [INFO DRT-0199]   Number of violations = 11864.
    [INFO DRT-0199]   Number of violations = 1713.

The global router had no overflow and used at most 32% of any layer, so these are pin-access
conflicts rather than a lack of tracks. The run was still going when this record was written.
