shard_r09_eco: first ECO on the routed shard
============================================

``make upp_shard-eco`` (``flow/upp_shard/eco.tcl``) on the routed database of shard_r08, 12
threads, as the variant ``eco``, judged by ``signoff run signoff/upp_shard.toml --only
routing,slack,clocks,electrical,parasitics,placement,equiv`` with the variant's files
(``build/so_shard_eco``). The run made things worse, and the sign-off configuration stays on
shard_r08.

The script read shard_r08's extracted parasitics, split the 21 clock leaves whose worst sink was
over 55 ps at the slow corner, and repaired transition, setup and hold::

    [INFO FLW-0870] before: setup -4.8 ps, hold -3.3 ps, slew misses 65
    [INFO FLW-0872] 21 clock leaves split
    [INFO RSZ-0038] Inserted 21 buffers in 18 nets.
    [INFO RSZ-0046] Found 343 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 274 hold buffers.
    [INFO FLW-0873] 629 nets routed again
    [INFO FLW-0870] after repair, global-route parasitics on the changed nets: setup -577.4 ps,
      hold -87.4 ps, slew misses 23

The repairs closed setup (+0.1 ps) and hold (+6.0 ps) against the parasitics they saw, but the
report after ``estimate_parasitics -global_routing`` already read -577.4 ps, and detailed routing
(0 violations after eight passes, 63 minutes) kept it. Sign-off on the result::

    fail setup/func/SS: -0.40287 ns, u_engine.write_mask[2]$_SDFF_PN1_/QN to
      g_sram[2].u_sram.u_ram/wd_in[13]; 4 of 11873 endpoints miss
    fail hold/func/FF: -0.043452 ns, u_engine.write_word[57]$_SDFF_PP0_/QN to
      u_engine.write_word[81]$_SDFF_PP0_/SI; 74 of 11873 endpoints miss
    fail slew/func/SS: 25 pins over; worst _23258_/B 1.16 ns, load_slew7679/Y 0.9763 ns
    fail capacitance/func/SS: 2 pins over; worst load_slew7679/Y 40.1 fF (at most 23.04)
    fail slew/func/TT: 128.17 ps (at most 60), u_engine.write_word[72]$_SDFF_PP0_/CLK; 8 of 5471 pins over
    PASS  routing      5 of 5 items passed

So the clock-leaf split took the clock-pin slew misses from 46 pins to 8, but the data repairs
rested on parasitics that did not hold after routing. The likely cause, not yet confirmed: the
repaired nets lost their wires, and a net without wires reads its parasitics from the incremental
global route, which this script started after the SPEF was read. The slew buffer ``load_slew7679`` then drives 40 fF of rerouted wire, and the write mask
and write word nets, rerouted with detours, miss setup at the SRAMs by 403 ps. The new hold misses lie
on scan links into the write word, whose clock leaves were split, so their sinks likely arrive
later than before.

The next round should take the parasitics of every changed net from the same estimate before
and after repair (``estimate_parasitics -global_routing`` before ``repair_design``), repair hold
after the split with the split leaves' sinks included, and limit data repair to the pins that
sign-off lists, rather than letting ``repair_design`` buffer freely.
