top-7: the top with its memory clocks gated, on route-6
=======================================================

top-7 is the top of release 1.2, built on route-6's views. Each of the
top's eight memories (four code tables, four history banks) now sits behind
a kit clock gate enabled by its own enable, and each of the four partitions
brings six gates of its own. The floorplan, outline, spare grid and repair
margins are release 1.1's.

.. image:: img/top-7_naryn_corr.png
   :alt: Routed naryn_corr, run top-7

Trials
------

====  ====================================================  ==================================
Run   Tree stage                                            table_read routed (flow, SS)
====  ====================================================  ==================================
1     Gates as in route-6's trial 2; one trial global       -64.6 ps against -80, cfg_boundary
      route on the unlegalized placement, aim -66 ps        -92.7 ps
2     Memories outside the groups lifted while more than    -70.7 ps, cfg_boundary -94.0 ps
      20 ps late; trial routes on a legal placement,
      repeated up to three times
====  ====================================================  ==================================

In trial 1 the trial global route saw table_read 13.6 ps earlier than the
placement estimate and aimed the group at -66 ps, but the routed layout
was not earlier at all. The memories' gates and buffers still stood on the
memory pins, inside the macros' halos, when the trial route ran. On a legal
placement the trial and the estimate agreed to 0.3 ps (trial 2: -73.9 and
-73.6 ps), the second trial found every group within 7.1 ps of plan, and
the group routed at -70.7 ps. The history banks, the memories outside the
groups, landed +1.9 to +4.7 ps from balanced at the tree stage.

Sign-off
--------

The sign-off run of top-7 with ``--record`` gave SIGNOFF PASS:

.. code-block:: text

   PASS  power        8 of 8 items passed
           note: activity is counted from 62694 to 110265 ns of the run's 112234
           note: each corr_band counts with the 16.66 mW of its own run
   SIGNOFF PASS naryn_corr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ``goals`` check now includes release 1.2's power goal (at most
96.77 mW on the window), which 79.86 mW meets.

====================================  ===============  ===============
Figure                                top-6 (1.1)      top-7 (1.2)
====================================  ===============  ===============
Setup at SS, func / shift             +68.4 / +701.2   +44.3 / +504.7
Hold at FF                            +4.3             +5.5
Power, steady-state window (TT)       138.25 mW        79.86 mW
Power, whole run (TT)                 132.52 mW        see power-4
Cells placed (own)                    39,085           38,925
Standard-cell area (own)              6,564.2 um2      6,530.9 um2
Hold buffers (own)                    1,255, 101.1     1,089, 73.3 um2
                                      um2 (1.54%)      (1.12%)
SLVT share of cells (own)             5.20%            5.22%
Spare cells (own)                     2.13%, 18.6 um   2.14%, 18.3 um
Static IR drop                        0.48%            0.33%
====================================  ===============  ===============

The worst setup path now runs from the fetch queue's head address of one
table into another table's request ready, at +44.3 ps. The mutant survivors
are those of release 1.1 (9, 16 and 29; control 93, 106 and 109).

Flat timing and clocks
----------------------

Flat timing of both levels' sign-off netlists and parasitics
(``scripts/flat_timing.tcl``) passed: setup +20.2 ps in func at SS, hold
+3.2 ps in func and +5.6 ps in shift at FF. The flat clock check
(``scripts/check_clocks.tcl``) passed:

=====================  ================  =======================
Clock or group         Limit             top-7 with route-6
=====================  ================  =======================
clk_core               600 ps / 100 ps   483.4 ps / 49.7 ps
clk_cfg                350 ps / 80 ps    309.2 ps / 6.7 ps
clk_smp0 to clk_smp3   600 ps / 100 ps   168.2 ps / 16.6 ps
bank_read              +60 +-20 ps       +53.7 ps in each band
state_macro            -80 +-20 ps       -79.8 ps in each band
code_window            -50 +-20 ps       -43.8 ps in each band
table_read             -80 +-20 ps       -69.5 ps
cfg_boundary           -100 +-20 ps      -94.2 ps
=====================  ================  =======================

table_read lands 10.5 ps from plan, just outside the 10 ps that the tree
stage aims for and inside the 20 ps limit.

The memory gate check (``scripts/check_memory_gates.tcl``), run flat on the
same folders, found all 32 memory clock pins behind a gate of their own. The
worst enable has 188.7 ps of setup at SS and 63.0 ps of hold at FF.

Not run on top-7: the whole-run power figure (run power-4 gives it).
