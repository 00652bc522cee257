eco-metal-1: release 1.3 as a metal-only ECO, trial build
=========================================================

Release 1.3 changes two things on release 1.2's fixed base layers: a write
to PERF clears both figures with OKAY, and ID reads 32'h4E43_0002
(eco/README.rst). This trial built the patches, the ECO of both levels and
their sign-off runs with ``--record`` from the code of commit 3090622, on
release 1.2's routed databases. Those are the release run's own (SHA-256 of
the routed DEFs as in ``eco/release-1.2.sha256``), copied into the build
folder; ``scripts/check_base.sh`` passed on them.

.. image:: img/eco-metal-1_corr_band.png
   :alt: The partition's ECO area with the changed nets' wires alone

*The partition's ECO area (58 to 91 um by 100 to 124 um), with only the 26
changed nets' wires drawn (``flow/scripts/eco_picture.tcl``, reduced to 700
pixels and 64 colours for the record). Cluster 6_3 (top left) holds the decode and the
load term beside the command port, cluster 5_4 (bottom right) the keep
inverter and busy_max[0]'s gate beside the figures.*

.. image:: img/eco-metal-1_naryn_corr.png
   :alt: The top's ECO area with the four changed nets' wires alone

*The top's ECO area, widened to 3:5 around the two ``s_axi_rdata``
registers and their gates, with only the four changed nets' wires drawn.*

The patch
---------

The patch was written by hand from the RTL change, at the register level,
on the routed netlist. busy_max and switch_max (17 registers) load only a
larger figure, so synthesis put four clock gates in front of them, whose
enable is ``reset | figure valid & larger``, and each register's D is
``figure & !reset`` through an AND2. The edits give the reset term of the
four enables and of the 17 AND2s a new net, ``eco_perf_load`` (reset or a
PERF write) and its inverse ``eco_perf_keep``. The PERF write is decoded by
four spares from the command port's registers (decode, is_control, write,
address bits 0 to 2). The error term of the PERF write comes from one
factor of the error decode, ``addr[1] | !addr[0]``, which also covers word
5 (BLOCKS); a spare AOI22 widens it to ``addr[1] | !addr[0] | !addr[2]``, so
that word 5 keeps SLVERR.

The first trial tied all 17 AND2s to the keep term. Sign-off's ``equiv``
then failed on ``u_sequencer.busy_count[0..12]``: busy_max[0]'s AND2 also
feeds the next state of busy_count[0], which synthesis had shared with it.
That AND2 stays as it was, and busy_max[0] takes a spare NOR2 of its own.

At the top, ID bits 0 and 1 change and CONFIG is 0 in both. The OAI21 that
gives ``s_axi_rdata[0]`` the core data or the ID term takes core data bit 1
instead, the NOR2 of bit 1 takes bit 0, and the two registers swap gates.
No spare is needed.

The ECO stage
-------------

====================================  ===============  ===============
Step                                  corr_band        naryn_corr
====================================  ===============  ===============
Spares used                           8 (clusters      0
                                      6_3 and 5_4)
Pins reconnected                      46               4
Changed nets, routed again            26               4
Nets held as special wiring           29,317           40,861
Router violations, last pass          0                0
Global route wire length              544 um           88 um
Time, edits to GDS                    about 30 s       about 60 s
====================================  ===============  ===============

Each level's patched DEF differs from the base's in the changed nets alone:
components, pins, special nets and every other net are the same text.

Sign-off
--------

Both runs used ``-D variant=eco --record -j 8`` and wrote the record rows
``corr_band-eco`` and ``naryn_corr-eco`` of runs/signoff.csv.

.. code-block:: text

   PASS  frozen       5 of 5 items passed (base_layers, pins, outline, ports, clock_tree: 0 changes)
   PASS  equiv        6 of 6 items passed
           5604 of 5604 registers' next states proved equal to the synthesised netlist
   PASS  goals        6 of 6 items passed
           cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
           nets_rerouted 26 (at most 26)
   PASS  mutants      27 of 30 caught; control 16 of 20 caught (2 others proved equivalent)
   SIGNOFF PASS corr_band-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  frozen       5 of 5 items passed (base_layers, pins, outline, ports, clock_tree: 0 changes)
   PASS  equiv        6 of 6 items passed
           9770 of 9770 registers' next states proved equal to the synthesised netlist
   PASS  levels       1 of 1 items passed
           build/signoff_run/corr_band-eco/report.json says PASS
   PASS  goals        9 of 9 items passed
           cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
           nets_rerouted 4 (at most 4), power_mw 79.873 (at most 96.77)
   PASS  mutants      27 of 30 caught; control 17 of 20 caught (1 other proved equivalent)
   SIGNOFF PASS naryn_corr-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=====================================  ============  ============  ============  ============
Figure                                 corr_band     corr_band     naryn_corr    naryn_corr
                                       release 1.2   ECO           release 1.2   ECO
=====================================  ============  ============  ============  ============
Setup at SS, func (ps)                 +20.3         +20.2         +44.3         +44.3
Hold at FF (ps)                        +3.3          +3.4          +5.5          +5.5
Power on the window (mW)               16.66         16.66         79.86         79.87
Wire length (um)                       225,684       225,857       671,728       671,728
Cell area (um2)                        4,342.3       4,342.3       6,530.9       6,530.9
block_busy_cycles, switch_cycles       6,528, 8      6,528, 8      6,528, 8      6,528, 8
=====================================  ============  ============  ============  ============

The partition's worst setup path and worst hold path are release 1.2's
(``carrier_offset`` into the prefetch state, and ``run_index`` into the
sample bank's read address); they move by 0.13 ps with the rerouted reset
nets beside them.

New paths
---------

``scripts/eco_paths.tcl`` reads each level's sign-off netlist and
parasitics and times the worst path through every changed net and to each
endpoint that the new logic reaches, setup at SS and hold at FF, in both
modes:

==========================================  ===========  ==========
Partition, func                             Setup, SS    Hold, FF
==========================================  ===========  ==========
Enables of busy_max's three gates           +307.6 ps    +108.3 ps
Enable of switch_max's gate                 +404.6 ps    +88.9 ps
busy_max[0..12]/D                           +362.6 ps    +51.8 ps
switch_max[0..3]/D                          +371.2 ps    +49.6 ps
cmd_rsp_err/D                               +346.0 ps    +57.0 ps
Worst through any changed net               +144.3 ps    +28.1 ps
==========================================  ===========  ==========

At the top, the two ``s_axi_rdata`` bits have +1,176.5 ps (bit 1) and
+1,455.2 ps (bit 0) of setup at SS, since they are clk_cfg registers, and
+45.9 and +52.2 ps of hold at FF; the worst hold through a changed net is
+16.3 ps, at the scan input that ``u_bridge.rsp_rdata[1]`` also feeds. In
``shift`` the data nets are deselected at the scan flops and the query
finds no path through the four nets at the top; sign-off's shift slack
covers every path there.

Own checks
----------

Run by hand on the patched layouts with the commands of
``scripts/signoff_all.sh``, every own check passed:

==============================  =========================================================
Check                           Result
==============================  =========================================================
Utilization, corr_band          53.97%
SLVT share                      5.10% corr_band, 5.22% naryn_corr
Hold-buffer area                0.75% corr_band, 1.12% naryn_corr
Spares, corr_band               8 used, listed with their nets; 806 remain, 1.98% of the
                                cell area, every register within 13.4 um of a cluster
Spares, naryn_corr              none used; 2.14%, 18.3 um
Clocks, corr_band alone         clk_core 311.9 ps insertion, 45.5 ps skew; bank_read
                                +53.6, state_macro -78.9, code_window -43.9 ps
Flat timing                     setup +20.1 ps func SS; hold +3.4 ps func FF, +5.6 ps
                                shift FF
Flat clocks                     clk_core 483.4 / 49.7 ps, clk_cfg 309.3 / 6.7 ps,
                                clk_smp 168.2 / 16.6 ps; every group as in release 1.2
                                (table_read -69.5, cfg_boundary -94.2 ps)
Memory gates, flat              32 of 32 pins behind a gate of their own; enables
                                +186.6 ps setup, +63.0 ps hold
Scan shift, corr_band           SCAN PASS, every chain
Scan shift, naryn_corr          SCAN PASS, every chain of the top and its four partitions
Four-state reset check          patched RTL and bench, run axi: BENCH PASS, no unknown
                                control output
ECO paths                       PASS at both levels, both corners, both modes
==============================  =========================================================

GDS XOR
-------

``scripts/gds_xor.py`` compares each patched GDS with the base's, layer by
layer, flattened:

.. code-block:: text

   corr_band:  GDS XOR PASS: front-end layers unchanged; changed: M2 (1.24097 um2), V1 (0.057672 um2),
               V2 (0.127008 um2), M3 (3.39318 um2), V3 (0.081648 um2), M4 (3.64608 um2),
               V4 (0.050688 um2), M5 (3.67046 um2), V5 (0.0384 um2), M6 (3.13702 um2)
   naryn_corr: GDS XOR PASS: front-end layers unchanged; changed: M2 (4.97734 um2), V1 (0.230688 um2),
               V2 (0.512568 um2), M3 (14.1286 um2), V3 (0.330912 um2), M4 (14.6186 um2),
               V4 (0.206208 um2), M5 (16.8313 um2), V5 (0.159744 um2), M6 (12.5726 um2),
               V6 (0.002048 um2), M7 (0.100032 um2)

The top's GDS holds the four patched partitions, so its changes include
theirs. M1 is unchanged at both levels.

What was not run
----------------

This trial did not rebuild the base from the tree (the release run does),
and its ECO steps were run as make targets, not through ``make signoff``.
The own checks ran by hand with the commands that ``scripts/signoff_all.sh``
uses. The hand-off was not built from this trial.

Mutant 109 of release 1.2
-------------------------

Release 1.2's release run caught 15 of 20 control mutants in the partition
where its trial caught 16. The runs did not draw the same mutants. Inputs
that the sign-off report hashes (RTL, synthesized netlist, bench, design
file) are equal in both, and the release run's and CI's ``mutated.v`` are
byte-identical, while run merge-2's differs in selects 109 to 116: the
mutant at ``rtl/chan_datapath.sv`` line 404 (the ``final_*`` capture
condition inverted) is number 109 in the first and number 116 in the
second, outside the 20 counted, where number 109 is ``rtl/tap_accum.sv``
line 135. Seven further draws at ``-j`` 1 to 4, under load and in other
folders, all gave the release run's draw. No seed or thread count in the
project's scripts moves it, so the cause lies in the sign-off command's
draw and is recorded here; the bench is not the cause of the different
count.

The line 404 mutant itself survives every run that draws it: the release
run's proof (``mutants/proofs/spread109.log``) shows an output differing in
frame 163, while its bench run passes. With the condition inverted the
``final_*`` registers follow the loops outside a slot's last cycle, so the
written-back state differs only if the loops move between that cycle and
the write-back, which the bench's traffic never makes happen. The fix
would be a directed case built from the proof's counterexample, with a
check of the written-back state words of that channel. The bench is locked
and stays as it is, so the mutant stays listed.

In this trial, on the patched RTL, the partition's draw again placed the
line 404 mutant outside the control mutants counted (survivors 90, 94, 98
and 105, 16 of 20 caught, 2 proved equivalent).
