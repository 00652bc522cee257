power-1: where the workload power of release 1.0 goes
=====================================================

This record breaks down the workload power that sign-off measured on release
1.0 (runs route-4 and top-5, sign-off run release-1.0), before any change for
release 1.1. It was made by ``scripts/power_breakdown.tcl`` and
``scripts/power_breakdown.py`` on the release's own sign-off folders: each
level's routed layout with its TT parasitics, the TT Liberty views and the
workload's activity on every pin, read as the sign-off power step reads them.
At both levels the lines add up to the sign-off figure exactly.

The clock network is traced from the clock ports through buffers, inverters
and clock gates. The clock-pin share of registers and memories is their
internal power with every other pin held at zero toggles. Lines marked (est.)
rest on the memories' typical-only views, or on the memory power that the
sign-off configuration adds to each memory (the specification's IR-analysis
figures: 2 mW per 128x64, 1 mW per 64x256 and 256x256, 0.5 mW per 256x128).
At the top each partition counts with its own sign-off run's figure.

Breakdown
---------

=============================================  =========  ========  ==========  ========
Line (mW, TT, workload)                        corr_band  Share     naryn_corr  Share
=============================================  =========  ========  ==========  ========
Clock tree buffers and inverters               2.575      10.6%     4.551       3.4%
Clock gates                                    0.262      1.1%      0.588       0.4%
Register clock pins                            2.498      10.3%     1.482       1.1%
Memory clock pins (est.)                       11.382     46.8%     21.520      16.2%
Registers, data pins                           0.313      1.3%      0.028       0.0%
Logic                                          0.647      2.7%      0.027       0.0%
Hold buffers                                   0.026      0.1%      0.005       0.0%
Other repair buffers                           0.104      0.4%      0.054       0.0%
Memories, data pins and leakage (est.)         0.524      2.2%      1.033       0.8%
Memory power added by the configuration (est)  6.000      24.7%     6.000       4.5%
Four partitions (est.)                                              97.320      73.4%
Total, equal to sign-off's power_mw            24.330               132.609
=============================================  =========  ========  ==========  ========

Leakage by threshold voltage
----------------------------

==========  ======================  ======================
Flavour     corr_band               naryn_corr (own)
==========  ======================  ======================
LVT         0.002 mW, 2,117 cells   0.001 mW, 768 cells
RVT         0.004 mW, 25,555        0.006 mW, 43,940
SLVT        0.052 mW, 1,572         0.116 mW, 1,935
Memories    0.516 mW (est.)         1.031 mW (est.)
Total       0.573 mW                1.154 mW
==========  ======================  ======================

Clock gating
------------

==========  =====================  =====  =======================================
Level       Registers behind gate  Gates  Enable duty, mean (min to max)
==========  =====================  =====  =======================================
corr_band   3,535 of 5,598 (63%)   626    6.9% (0 to 62%); 39 never enabled
naryn_corr  8,731 of 9,762 (89%)   1,525  2.5% (0 to 98%); 515 never enabled
==========  =====================  =====  =======================================

No memory clock pin is behind a gate, at either level.

Memory enables
--------------

==================  ============================  ======================  ===================
Memory              Enable duty on the workload   Clock-pin power (est.)  Note
==================  ============================  ======================  ===================
u_state, u_accum    ce 1.4% and 0.7%              2.69 mW each            clocked every cycle
u_bank0, u_bank1    ren 16.4%, wen 10.3 / 2.7%    3.00 mW each            clocked every cycle
code tables (4)     ce 0.15% to 0.27%             2.69 mW each            clocked every cycle
history banks (4)   ce 0%                         2.69 mW each            never enabled
==================  ============================  ======================  ===================

What the figures say
--------------------

The memories' views charge about 2.7 mW for each memory clock edge, enabled
or not, so the memory clock pins are the largest line at both levels: 11.4 mW
of the partition's 24.3 mW and 21.5 mW of the top's own 35.3 mW. The state
and accumulator macros are enabled in under 1.5% of cycles and the history
banks never on this workload. Gating each memory's clock with its own enable
would remove most of that line, about 10.3 mW a partition and 21.5 mW at the
top, or 63 mW of the 132.6 mW in all (estimate, on the typical-only views).
It is an RTL change, recorded here as the case for one; the RTL stays frozen
in release 1.1.

Of what the layout controls, the clock tree's buffers are the largest share
(2.6 mW in the partition, 4.6 mW at the top). Every tree buffer was a BUFx12,
and each clock gate drove one BUFx12 for about nine registers. Hold buffers,
though they are 22% of the top's own cells, take under 0.03 mW: they sit on
paths that seldom toggle, so their cost is area and leakage, not switching.
