power-3: release 1.1 on the steady-state window of the workload
================================================================

Sign-off's power figure averages one run of the bench, the workload run
(``+test=workload``), which lasts 112,234.5 ns. For the first 54.5 us the
host writes 2,181 setup words over AXI while the sample streams are held in
reset. Then the four streams run, each band correlates six blocks of 1,024
samples, and the bench reads back its figures. Half of the average is
therefore host setup, and it is not the power of the correlator at work. Both
levels' sign-off configurations now count power over the steady state alone
(``from_ns`` and ``to_ns`` of ``[power]``). This record measures release 1.1
again on that window, line by line at both levels, next to the whole-run
figures of power-2.

Window
------

The window opens when the first band starts its first block and closes when
the last band ends its last one. A partition starts a block in the cycle in
which its sequencer, waiting with channel 0 prefetched, sees the
synchronized bank-ready (``block_start``). It ends the block when the last
channel has been written back and the bank is released (``block_done``).

``tools/power_window.sh`` runs the RTL bench, unchanged, in the simulator
with a probe (``tools/power_window_probe.sv``) bound into every
``corr_band`` and into ``naryn_corr``. The probe prints each block start and
end, each stream release, result beat and dump beat, and the end of the run.
The script fails unless the bench passes, every band of the case starts and
ends exactly the case's blocks, and each band's first block starts after its
stream is released. It also fails when a configuration in ``signoff/``
carries a window other than the one found. It was seen to fail on the
``axi`` run, which processes no block, and on a configuration whose
``to_ns`` was the end of the run. On release 1.1 it found:

======  ================  ===========  ===========  ============
Band    Stream released   First block  Last block   Last result
        (ns)              starts (ns)  ends (ns)    beat (ns)
======  ================  ===========  ===========  ============
0       54,492.3          62,706.5     110,202.5    109,589.5
1       54,490.1          62,694.5     110,139.5    108,801.5
2       54,492.2          62,716.5     110,264.5    109,008.5
3       54,490.9          62,711.5     110,238.5    109,648.5
======  ================  ===========  ===========  ============

Block and beat times are the clk_core rising edges at which the event is
sampled. The last dump beat leaves the top at 109,678.5 ns, inside the window. The bounds are
set half a cycle outside the first and the last block edge, on falling
clk_core edges: ``from_ns = 62694.0`` and ``to_ns = 110265.0``, 47,571 ns or
42% of the run. Sign-off's activity run has no cell delays, so register
outputs change at the very time of their clock edge, and a bound on a rising
edge would drop that edge's launches at one end of the window.

The window is the same at both levels, because the top counts each partition
with the partition's own figure and both must cover the same time. The
partition's activity is that of band 0, whose own blocks start 12 ns later and
end 62.5 ns sooner than the window, about 0.2% of it.

Time base
---------

Sign-off's power step runs the same workload run on the final netlist in its
own simulator, from time zero with the bench's 1 ns/1 ps timescale, and hands
it ``from_ns`` and ``to_ns`` as plusargs. A transition counts when its time
lies after ``from_ns`` and at or before ``to_ns``, the time spent high is
clipped to the window, and each rate is a count divided by the window's
length. The RTL run ends at 112,234.5 ns, as sign-off's run does (its
``workload_ns`` in release-1.1). Both power-3 runs printed the note
"activity is counted from 62694 to 110265 ns of the run's 112234", with
``workload_ns`` of 47,571.

To see that the bounds land where they were meant to, we compared transition
counts (rate times length) of a few nets in the window's activity with those
of release-1.1's whole-run activity:

=========================================  ==========  =========
Net                                        Window      Whole run
=========================================  ==========  =========
``u_sequencer.run_index[0]`` (corr_band)   36,864      36,864
``u_sequencer.slot_channel[0]``            287         287
``u_sequencer.switch_count[0]``            2,304       2,304
``res_valid`` (corr_band)                  96          96
``dump_valid`` (naryn_corr)                394         394
``s_axi_wvalid`` (naryn_corr)              0           4,362
``s_axi_arvalid`` (naryn_corr)             182         268
``clk_core``                               95,142      224,469
=========================================  ==========  =========

Every slot cycle of band 0's six blocks (6 x 48 x 128 = 36,864) falls inside
the window, as do every result and dump beat, and no setup write does. The
reads inside the window are the bench polling the block count every 500
cycles while the blocks run. clk_core makes exactly two transitions for each
ns of the window.

Partition
---------

=============================================  ============  ==========  ========
Line (mW, TT)                                  Whole run     Window      Change
=============================================  ============  ==========  ========
Clock tree buffers and inverters               2.665         2.696       +0.031
Clock gates                                    0.244         0.253       +0.008
Register clock pins                            2.499         2.496       -0.003
Memory clock pins (est.)                       11.382        11.341      -0.041
Registers, data pins                           0.320         0.743       +0.423
Logic                                          0.641         1.497       +0.855
Hold buffers                                   0.005         0.010       +0.006
Other repair buffers                           0.117         0.267       +0.150
Spare cells (leakage only)                     0.001         0.001       0.000
Memories, data pins and leakage (est.)         0.525         0.536       +0.011
Memory power added by the configuration        6.000         6.000       0.000
Total, equal to sign-off's power_mw            24.398        25.839      +1.441
=============================================  ============  ==========  ========

Top
---

=============================================  ============  ==========  ========
Line (mW, TT)                                  Whole run     Window      Change
=============================================  ============  ==========  ========
Clock tree buffers and inverters               4.210         4.188       -0.021
Clock gates                                    0.567         0.563       -0.004
Register clock pins                            1.483         1.462       -0.021
Memory clock pins (est.)                       21.520        21.520      0.000
Registers, data pins                           0.028         0.040       +0.012
Logic                                          0.026         0.040       +0.014
Hold buffers                                   0.001         0.002       +0.001
Other repair buffers                           0.054         0.040       -0.014
Spare cells (leakage only)                     0.001         0.001       0.000
Memories, data pins and leakage (est.)         1.033         1.036       +0.003
Memory power added by the configuration        6.000         6.000       0.000
Four partitions (est.)                         97.593        103.356     +5.762
Total, equal to sign-off's power_mw            132.515       138.247     +5.732
=============================================  ============  ==========  ========

At both levels the lines add up to sign-off's figure exactly. The top's own
power is 34.89 mW on the window against 34.92 mW over the whole run. Lines
marked (est.) rest on the memories' typical-only views or, for the
partitions, contain them.

Leakage does not depend on the window beyond the cells' states:

===============  =====================  =====================
Flavour          corr_band (mW)         naryn_corr, own (mW)
                 whole run / window     whole run / window
===============  =====================  =====================
LVT              0.0026 / 0.0024        0.0014 / 0.0014
RVT              0.0033 / 0.0032        0.0059 / 0.0059
SLVT             0.0219 / 0.0217        0.0320 / 0.0321
Memories (est.)  0.5156 / 0.5156        1.0312 / 1.0312
Total            0.5434 / 0.5429        1.0705 / 1.0705
===============  =====================  =====================

Clock gating and the tree
-------------------------

====================  =====  =================  =================  ===================
Level, clock          Gates  Mean enable duty,  Mean enable duty,  Never enabled,
                             whole run          window             whole run / window
====================  =====  =================  =================  ===================
corr_band, clk_core   589    4.05%              5.75%
corr_band, clk_smp    37     51.34%             5.41%
corr_band, all        626    6.85%              5.73%              39 / 159
naryn_corr, clk_core  1,498  2.41%              2.35%
naryn_corr, clk_cfg   27     8.35%              0.59%
naryn_corr, all       1,525  2.52%              2.32%              515 / 738
====================  =====  =================  =================  ===================

The tree buffers are split by whether a clock gate lies between them and the
clock port:

==========  ========================  ========================  =================
Level       Above the gates           Below a gate              Share above,
            (cells, mW whole/window)  (cells, mW whole/window)  whole / window
==========  ========================  ========================  =================
corr_band   329, 2.576 / 2.574        602, 0.089 / 0.122        96.7% / 95.5%
naryn_corr  369, 4.055 / 4.055        1,576, 0.155 / 0.134      96.3% / 96.8%
==========  ========================  ========================  =================

Memory enables
--------------

==================  ============  =================  =================
Memory              Enable        Whole run          Window
==================  ============  =================  =================
u_state             ce            1.39%              1.61%
u_accum             ce            0.71%              1.41%
u_bank0             ren, wen      16.4%, 10.3%       38.7%, 18.0%
u_bank1             ren, wen      16.4%, 2.7%        38.7%, 6.5%
code tables (4)     ce            0.15% to 0.27%     0.32% to 0.61%
history banks (4)   ce            0%                 0%
==================  ============  =================  =================

The memory clock pins still take 2.69 mW for the state and accumulator
macros and 2.98 mW for each sample bank (est.), since every memory is clocked
on every cycle.

What the window shows
---------------------

At work the partition takes 25.84 mW, 5.9% more than its whole-run average.
The rise is in the datapath: logic, register data pins and the rebuffers on
its nets more than double, because they are idle through setup. The lines
that toggle on every cycle hardly move. Clock tree, gates and the register
and memory clock pins take 16.8 mW of the 25.8 mW on the window, and the
memory clock pins alone 11.3 mW. Gating each memory's clock with its enable
is still the largest saving in reach, and the enables on the window (at most
1.6% for the channel macros and 38.7% for the banks' reads) say the same as
the whole run did.

The top's own power falls slightly. The AXI setup, with its clk_cfg traffic
and the writes through the configuration bridge, lies outside the window, and
the dump path adds a little. The whole block rises from 132.5 to 138.2 mW,
all of it in the four partitions.

The split of power-2 holds on the window. In the partition 95.5% of the
tree's power is above the clock gates (2.57 mW), against 96.7% over the whole
run, and that part is the same in both, because it toggles on every cycle.
The part below the gates grows from 0.089 to 0.122 mW, as clk_core's gates
are enabled 5.75% of the time on the window against 4.05%. clk_smp's gates
were open for most of the setup, while the streams were held in reset, and
are enabled 5.41% of the time at work. At the top 96.8% of the tree's power
is above the gates, with clk_core's gates enabled 2.35% of the time. The
trunk's wire and load remain the lever for the tree, not the cells below the
gates.

How it was run
--------------

Everything ran in a clone of release 1.1. The window came from
``tools/power_window.sh`` on that clone. The two sign-off configurations were
copied with the window added, and the top's copy names the partition's
window run as the ``report`` of its ``corr_band`` macro, so that each
partition counts with its window figure (the top's note reads "each
corr_band counts with the 25.84 mW of its own run"). The partition ran
``--only power,lvs`` and then the top ``--only power``, one after the
other. LVS was added at the partition because the top takes a partition's
figure only from a report that lists the GDS it places, and a power-only run
does not read the GDS. The breakdown scripts ran on both window runs and on
both whole-run folders of release-1.1. ``power_breakdown.py`` now reads the
window from the report, takes the partition's report from the configuration,
and fails when the run did not count the configuration's window or the top
and the partition were counted over different windows. It failed, as it
should, on the top's window run paired with the partition's whole-run
report.

Not run or not checked
----------------------

Only the power step ran on the window, with LVS at the partition, and one
more run of the partition's IR-drop check. That check passed with a drop of
0.245% (1.71 mV, limit 0.5%), the same as over the whole run. The top's IR
drop was not run on the window (0.48% of its 1.5% over the whole run). The
record check will find both ``power_mw`` figures more than 2% above the
recorded ones (24.398 and 132.515 mW), so they must be recorded again with
the window. The window was found on release 1.1's RTL and bench. A change of
the RTL or of the workload case that moves the blocks makes
``tools/power_window.sh`` report a different window and fail against the
configurations.
