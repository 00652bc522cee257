power-4: release 1.2's power, line by line, and merged register gates
=====================================================================

This record breaks down the power of release 1.2 (partition route-6, top
top-7, commit 1bf25f9) line by line on the steady-state window of the
workload, against release 1.1 on the same window (run power-3). It gives the
whole-run figure beside it, so that releases 1.0, 1.1 and 1.2 stay
comparable, lists each memory clock pin with its gate, splits the clock tree
at the clock gates, and measures one attempt to move the register gating
toward the root of the tree.

The layouts are those that the release run rebuilt from a clean clone of
commit 1bf25f9 (runs/release-1.2.rst); the partition's DEF is byte-identical
to that of the trial build, and the window figures are those of the release
run's own sign-off runs.

Partition
---------

Window: 62,694 to 110,265 ns of the workload run, as in power-3. Lines from
``scripts/power_breakdown.tcl`` and ``scripts/power_breakdown.py`` on each
sign-off run; at every level and in every run the lines add up to sign-off's
``power_mw`` to 0.0001 mW.

=============================================  ===========  ===========  ========  ===========
Line (mW, TT)                                  1.1 window   1.2 window   Change    1.2 whole
                                               (power-3)    (route-6)              run
=============================================  ===========  ===========  ========  ===========
Clock tree buffers and inverters               2.696        2.647        -0.049    2.540
Clock gates                                    0.253        0.265        +0.012    0.251
Register clock pins                            2.496        2.499        +0.003    2.502
Memory clock pins (est.)                       11.341       2.202        -9.139    0.958
Registers, data pins                           0.743        0.747        +0.004    0.322
Logic                                          1.497        1.487        -0.010    0.636
Hold buffers                                   0.010        0.008        -0.002    0.004
Other repair buffers                           0.267        0.260        -0.007    0.114
Spare cells (leakage only)                     0.001        0.001        0.000     0.001
Memories, data pins and leakage (est.)         0.536        0.542        +0.006    0.527
Memory power added by the configuration        6.000        6.000        0.000     6.000
Total, equal to sign-off's power_mw            25.839       16.657       -9.182    13.854
=============================================  ===========  ===========  ========  ===========

The whole saving of the partition, 9.18 mW or 35.5%, is on the memory clock
pins. The other lines move by less than 0.05 mW: the tree now drives six
ICGx5 gates in place of six memory pins of 25 fF each, and the six gates
draw 13.1 uW together.

The whole run (112,234.5 ns, host setup included) falls from 24.398 mW
(release 1.1, power-3) to 13.854 mW, -43.2%. It falls by more than the
window, because the sample banks' read clocks, which run at 38.7% of cycles
at work, run at 16.4% over the whole run.

Top
---

The top counts each partition with the figure of the partition's own run
(its ``corr_band`` report), so the partitions' line is four times the
partition's total above.

=============================================  ===========  ===========  ========  ===========
Line (mW, TT)                                  1.1 window   1.2 window   Change    1.2 whole
                                               (power-3)    (top-7)                run
=============================================  ===========  ===========  ========  ===========
Clock tree buffers and inverters               4.188        3.999        -0.189    4.025
Clock gates                                    0.563        0.572        +0.009    0.575
Register clock pins                            1.462        1.459        -0.003    1.480
Memory clock pins (est.)                       21.520       0.049        -21.471   0.022
Registers, data pins                           0.040        0.040        0.000     0.028
Logic                                          0.040        0.041        +0.001    0.026
Hold buffers                                   0.002        0.002        0.000     0.001
Other repair buffers                           0.040        0.039        -0.001    0.059
Spare cells (leakage only)                     0.001        0.001        0.000     0.001
Memories, data pins and leakage (est.)         1.036        1.036        0.000     1.033
Memory power added by the configuration        6.000        6.000        0.000     6.000
Four partitions (est.)                         103.356      66.627       -36.729   55.414
Total, equal to sign-off's power_mw            138.247      79.863       -58.384   68.665
=============================================  ===========  ===========  ========  ===========

The top's own power falls from 34.89 to 13.24 mW on the window, nearly all
of it on the eight memory clock pins: the four history banks are never
enabled on the workload and the four code tables in 0.3% to 0.6% of cycles.
The whole block is 42.2% below release 1.1 on the window, against the goal
of 30% (``power_mw`` at most 96.77 mW in the top's sign-off configuration).
The top's tree falls by 0.19 mW, with 51 fewer cells above the gates; which
nets account for it was not traced.

Whole run, three releases
~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =========================  ==================  ===================
Release  Runs                       corr_band (mW)      naryn_corr (mW)
=======  =========================  ==================  ===================
1.0      route-4, top-5 (power-2)   24.330              132.609
1.1      route-5, top-6 (power-2)   24.398              132.515
1.2      route-6, top-7 (here)      13.854              68.665
=======  =========================  ==================  ===================

Over the whole run, with its host setup, the block draws 48.2% less than
release 1.1; the top's note reads "each corr_band counts with the 13.85 mW
of its own run".

Memory clock pins and their gates
---------------------------------

In each partition every memory clock pin has a gate of its own, with
nothing else below it and the gate's clock pin fed by one BUFx12 of its own
(from the breakdown's table "Memory clock pins and their gates", route-6,
window):

=================  =========  ===========  ==============  =======  =======
Memory             Clock pin  Enable duty  Gated clock     Gate uW  Feed uW
                                           toggles/ns
=================  =========  ===========  ==============  =======  =======
u_accum.u_ram      clk        1.41%        0.0282          0.41     11.64
u_bank0.u_regfile  rclk       38.75%       0.7749          5.97     11.18
u_bank0.u_regfile  wclk       17.96%       0.0108          0.13     1.08
u_bank1.u_regfile  rclk       38.75%       0.7749          5.99     11.25
u_bank1.u_regfile  wclk       6.46%        0.0161          0.16     1.15
u_state.u_ram      clk        1.61%        0.0322          0.41     12.17
All six                                                    13.07    48.47
=================  =========  ===========  ==============  =======  =======

At the top the eight memories' gates are likewise their own, each fed by a
BUFx12 of its own (top-7, window): the four history banks' gates are never
enabled, and the code tables' in 0.32% to 0.61% of cycles. The eight gates
draw 3.05 uW and their feed buffers 85.2 uW together, against 21.5 mW on
these pins in release 1.1.

All 32 memory clock pins of the block are thus behind a gate of their own,
as the flat check ``scripts/check_memory_gates.tcl`` also finds on the
sign-off netlists (runs/release-1.2.rst).

Clock tree above and below the gates
------------------------------------

The tree's cells are split by whether a clock gate lies between them and the
clock port. The memory gates count as gates, so their feed buffers are above
and the buffers that the tree stage hangs between a gate and its memory are
below.

==========================  ========================  ========================  ===========
Level, run, activity        Above the gates           Below a gate              Share above
                            (cells, mW)               (cells, mW)
==========================  ========================  ========================  ===========
corr_band, 1.1, window      329, 2.574                602, 0.122                95.5%
corr_band, 1.2, window      211, 2.387                679, 0.260                90.2%
corr_band, 1.2, whole run   211, 2.389                679, 0.151                94.0%
naryn_corr, 1.1, window     369, 4.055                1,576, 0.134              96.8%
naryn_corr, 1.2, window     318, 3.868                1,575, 0.130              96.7%
naryn_corr, 1.2, whole run  318, 3.869                1,575, 0.157              96.1%
==========================  ========================  ========================  ===========

The trunk still takes 90% of the partition's tree power on the window. The
register gates are enabled 5.84% of the time on average (clk_core 5.84%,
clk_smp 5.75%), and 159 of the 626 register gates are never enabled in it;
the part of the tree below them is small because so little of it toggles,
and the part above toggles on every cycle. So the attempt below was made.

Merged register gates
---------------------

Synthesis gives each group of registers its own gate: the partition has 626
register gates, and many of them share one enable. The attempt moves the
gating toward the root with one gate for each enable: the tree stage merges
every set of register gates whose clock, enable and test enable come from the
same nets, through buffers and inverters of the same parity, into one gate
at the set's centroid, and the tree builder then buffers the merged gated
nets (``BAND_MERGE_GATES = 1`` in the partition's flow configuration,
``flow/scripts/band_cts_pre.tcl``). The memories' own gates are left as
they are. Tracing through the buffers matters: in a first try keyed on the
nets alone, whose script was not kept, 437 of the 626 gates stayed apart,
because placement and the scan-enable tree buffer the enables.

The partition was built twice with the option, from synthesis to the routed
ECO (6 threads for placement and routing, where release builds pin 8), in a
work tree of its own:

- merge-1 (commit a835775) merged all 626 register gates into 79. Sign-off's
  ``power`` and ``lvs`` checks gave 15.415 mW. A whole sign-off run then
  failed ``clocks``: 42 register clock pins had a slew of 149.45 ps at TT
  (limit 60), all behind one merged gate of the code loop
  (``clockgate$_526``), which drove 26 registers of the ``code_window`` skew
  group with no buffer below it. The schedule lifts and trims the gates in
  front of a skew group one gate at a time, and had lifted this one with all
  its registers. The run was stopped there.
- merge-2 (commit f90317d) keeps the 27 gates in front of a skew group as
  synthesized and merges the rest: 626 register gates into 102. The whole
  sign-off run with the release's configuration passed 27 checks and failed
  only ``record``, which compares the figures with release 1.2's record and
  found five of them outside its tolerance: cell area, power, setup slack,
  timed endpoints and wire length, each lower than the record's (setup
  slack higher).

========================================  =========================  ===============
Figure (sign-off unless marked)           route-6                    merge-2
========================================  =========================  ===============
Register clock gates                      626                        102
Clock tree buffers and inverters (cells)  890                        384
Clock tree buffers and inverters (mW)     2.647                      1.644
Clock gates (mW)                          0.265                      0.065
Tree above the gates (cells, mW)          211, 2.387                 172, 1.523
Tree below a gate (cells, mW)             679, 0.260                 212, 0.121
Register clock pins (mW)                  2.499                      2.497
Logic and repair (mW)                     1.755                      1.741
Total power on the window (mW)            16.657                     15.440
Setup at SS, func / shift (ps)            +20.3 / +351.4             +45.2 / +348.2
Hold at FF (ps)                           +3.3                       +4.2
Static IR drop                            0.30%                      0.24%
Cells placed                              27,591                     26,189
Standard-cell area (um2)                  4,342.3                    4,127.2
Utilization                               53.97%                     52.54%
Hold-buffer area (own)                    0.75%                      0.95%
SLVT share of cells (own)                 5.10%                      4.52%
Control mutants caught of 20              16; 15 in the release run  16
clk_core insertion / skew (own)           311.9 / 45.6 ps            268.1 / 29.0 ps
bank_read, plan +60 (own)                 +53.7 ps                   +52.1 ps
state_macro, plan -80 (own)               -78.8 ps                   -62.9 ps
code_window, plan -50 (own)               -43.8 ps                   -42.4 ps
========================================  =========================  ===============

"Own" marks the project's checks on each layout with sign-off's SS
parasitics (``check_clocks``, ``check_hold_area``, ``check_vt_share``,
``check_utilization``), run on merge-2 by hand with the same inputs as
``make signoff`` gives them.

Merging saves 1.22 mW in each partition, 7.3% of its power on the window:
0.86 mW in the trunk, 0.20 mW in the gates and 0.14 mW below them. Four
partitions would bring the whole block from 79.86 to about 75.0 mW,
computed from the partition's figure, not measured: the top's own tree
balances against the partition's clock latency, which the merged partition
changes (the flow's reports give a mean ``clk_core`` latency of 196.3 ps
at SS against 229.3 ps for route-6), so the top would have to be built
again on it.

The attempt is not in release 1.2, and it would not go in as it stands:

- The partition's utilization falls to 52.54%, outside the 54% within half
  a point that the outline is sized for; the core would have to shrink by
  about 2.7% to bring it back.
- ``state_macro`` lands 17.1 ps from its plan (own clock check), inside
  the 20 ps limit but outside the 10 ps that the tree stage aims for.
- The top was not built on it, so flat timing, the flat clock checks and
  the hand-off were not run.

How it was run
--------------

The release run's sign-off runs gave the window figures of route-6 and
top-7. The whole-run figures came from copies of the two sign-off
configurations without the window (outside the repository, not committed),
run with ``--only power,lvs`` on the partition and then ``--only power`` on
the top, whose copy names the partition's whole-run report, as in power-3.
The breakdown scripts ran on all of these and on both merged-gate runs.
``power_breakdown.py`` now also lists each memory clock pin with its gate,
whether the gate is the pin's own (nothing else below it), the cell that
feeds the gate's clock pin and the tree cells below the gate, and it fails
when a pin's gate or feed is missing from the tables of
``power_breakdown.tcl``; it was seen to fail on copies of route-6's tables
with the state macro's gate taken out of ``gates.tsv`` and with its feed
renamed.

Not run
-------

A top built on merge-2, and on merge-2 the scan shift and the spare listing
of ``make signoff``. Its utilization check ran (52.54%, which passes that
check's bound of at most 54%, though the outline is sized for 54% within
half a point). A whole-run power figure of the merged-gate partitions. The
IR-drop checks of the whole-run copies (the release run's own sign-off runs
checked IR drop with their configurations).
