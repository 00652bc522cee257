release-1.3: the metal-only ECO, signed off from a clean clone
==============================================================

Release 1.3 is commit 3a866fe. It was cloned into an empty folder on this
machine, ``build/`` was made a link to an empty cache folder, and the whole
build ran with HOME set to an empty folder::

  HOME=<empty folder> SIGNOFF_RELEASE=1 make signoff

The rest of the environment was the session's own (PATH, FLOW_HOME,
PDK_ROOT, PYTHON_EXE); unlike release 1.2's run, it was not cleared with
``env -i``, and the machine was not a fresh one. ``SIGNOFF_RELEASE=1`` gives
both sign-off runs ``--release``, which compares their figures with the
record in runs/signoff.csv, written by the trial build's ``--record`` runs
(eco-metal-1). The run rebuilt release 1.2's base of both levels from the
RTL to GDS, checked its routed DEFs against release 1.2's, applied the
patches and the ECO, and signed off both patched levels with the own checks.
27 of 27 steps passed in 7,090 s (118 minutes):

======================================  ======  ========
Step                                    Result  Time (s)
======================================  ======  ========
layout corr_band                        passed  180
layout naryn_corr                       passed  281
base DEFs                               passed  1
patched sources                         passed  11
band_regs proof                         passed  1
ECO corr_band                           passed  45
signoff corr_band-eco (``--release``)   passed  1,306
check_utilization corr_band-eco         passed  3
check_vt_share corr_band-eco            passed  3
check_hold_area corr_band-eco           passed  2
check_clocks corr_band-eco              passed  39
list_spares corr_band-eco               passed  3
ECO paths corr_band                     passed  130
GDS XOR corr_band                       passed  129
scan shift corr_band-eco                passed  46
ECO naryn_corr                          passed  48
signoff naryn_corr-eco (``--release``)  passed  2,890
check_vt_share naryn_corr-eco           passed  5
check_hold_area naryn_corr-eco          passed  4
list_spares naryn_corr-eco              passed  5
ECO paths naryn_corr                    passed  207
GDS XOR naryn_corr                      passed  413
flat timing                             passed  250
check_clocks flat                       passed  186
memory gates flat                       passed  238
scan shift naryn_corr-eco               passed  662
four-state reset check                  passed  2
======================================  ======  ========

The base
--------

Both levels were laid out from the tree, which holds release 1.2's RTL,
constraints and flow unchanged, and their routed DEFs are byte-identical to
release 1.2's::

  build/corr_band/final.def: OK
  build/naryn_corr/final.def: OK
  PASS base_defs: 2 routed DEFs byte-identical to release 1.2's

The patched DEFs of both levels are also byte-identical to the trial
build's (SHA-256 b2383d12... for the partition, 3606bd30... for the top),
so the picture of the partition's ECO area is the trial's:

.. image:: img/eco-metal-1_corr_band.png
   :alt: The partition's ECO area with the changed nets' wires alone

*The partition's ECO area with only the 26 changed nets' wires drawn (run
eco-metal-1; the release run's patched DEF is the same file).*

Sign-off
--------

::

  PASS  frozen       5 of 5 items passed (base_layers, pins, outline, ports, clock_tree: 0 changes)
  PASS  equiv        6 of 6 items passed
  PASS  goals        6 of 6 items passed (cells added, removed, moved, resized 0; nets_rerouted 26 of at most 26)
  PASS  record       17 of 17 items passed
  SIGNOFF PASS corr_band-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

  PASS  frozen       5 of 5 items passed (base_layers, pins, outline, ports, clock_tree: 0 changes)
  PASS  equiv        6 of 6 items passed (9770 of 9770 registers' next states)
  PASS  levels       1 of 1 items passed (build/signoff_run/corr_band-eco/report.json says PASS)
  PASS  goals        9 of 9 items passed (cells changed 0; nets_rerouted 4 of at most 4; power_mw 79.873 of at most 96.77)
  PASS  record       17 of 17 items passed
  SIGNOFF PASS naryn_corr-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

``lock`` had no lock beside the clone to compare (``signoff lock`` passes in
the working copy). The sign-off command was version 1.6d.

====================================  =====================  ====================
Figure (sign-off)                     corr_band-eco          naryn_corr-eco
====================================  =====================  ====================
Setup, func SS (ps)                   +20.2                  +44.3
Setup, shift SS (ps)                  +351.4                 +504.7
Hold, func and shift FF (ps)          +3.4                   +5.5
Static IR drop                        0.30% (2.13 mV)        0.33% (2.28 mV)
Power, steady-state window (mW)       16.66                  79.87
DRC violations judged                 0                      0
Standard-cell area (um2)              4,342.3                6,530.9
Wire length (um)                      225,857                671,728
Cells added, removed, moved, resized  0, 0, 0, 0             0, 0, 0, 0
Nets re-routed                        26                     4
Coverage, lines and branches          99.2%, 98.5%           98.4%, 97.5%
Mutants caught                        27 of 30, 15 of 20     27 of 30, 17 of 20
====================================  =====================  ====================

Every figure equals the trial's (run eco-metal-1) but the partition's
control mutants, below. block_busy_cycles and switch_cycles are 6,528 and 8
at both levels.

Own checks
----------

::

  band_regs proof              proved by k-induction on the patched band_regs   PASS
  ECO paths corr_band          worst +144.3 ps setup SS, +28.1 ps hold FF in
                               func; gate enables +307.6 / +88.9 ps            PASS
  ECO paths naryn_corr         worst +1,176.5 ps setup SS, +16.3 ps hold FF     PASS
  GDS XOR corr_band            front-end unchanged; M2 to M6, V1 to V5 changed  PASS
  GDS XOR naryn_corr           front-end unchanged; M2 to M7, V1 to V6 changed  PASS
  check_utilization corr_band  53.97%                                           PASS
  check_vt_share               5.10% corr_band, 5.22% naryn_corr                PASS
  check_hold_area              0.75% corr_band, 1.12% naryn_corr                PASS
  list_spares                  8 used in corr_band; remaining 1.98%, 13.4 um;
                               naryn_corr 0 used, 2.14%, 18.3 um                PASS
  check_clocks corr_band       clk_core 311.9 ps, skew 45.5 ps                  PASS
  flat timing                  setup +20.1 ps func SS, +398.3 ps shift SS;
                               hold +3.4 ps func FF, +5.6 ps shift FF           PASS
  check_clocks flat            clk_core 483.4 / 49.7 ps, clk_cfg 309.3 / 6.7
                               ps, clk_smp 168.2 / 16.6 ps; bank_read +53.7,
                               state_macro -79.9, code_window -43.9 in each
                               partition; table_read -69.5, cfg_boundary -94.2  PASS
  memory gates flat            32 of 32 pins behind a gate of their own;
                               enables +186.6 ps setup, +63.0 ps hold           PASS
  scan shift corr_band-eco     every chain, every shifted bit as sent           SCAN PASS
  scan shift naryn_corr-eco    every chain, no mismatch (11 min)                SCAN PASS
  four-state reset check       patched RTL and bench, no control output
                               unknown after reset                              PASS

The check that the patched bench fails exactly its new checks on release
1.2's RTL (``make eco-bench-release-1.2-doctored``) came after the release
commit; it passed in CI on commit 784330b, whose RTL, bench and patches are
the release's.

The partition's mutant draw
---------------------------

The partition's run caught 15 of 20 control mutants, with 1 proved
equivalent, where the trial caught 16 of 20 with 2 equivalent. As in
release 1.2, the two runs drew different mutants from the same patched RTL,
netlist and bench (their ``mutated.v`` differ): this run drew
``rtl/chan_datapath.sv`` line 404 as number 109, which survives, and the
trial did not draw it (runs/eco-metal-1.rst). Both counts are above the bar
of 70%, and the record check, which compares the main figures, passed.

Hand-off
--------

In the same clone, at the release commit, ``make handoff
HANDOFF_RUN=release-1.3`` took 862 s and wrote release 1.3's views, the
change list and the manifest, which opens::

  Naryn-CORR hand-off, release 1.3
  Release 1.3, built by ``make handoff`` from commit 3a866fe, run release-1.3.

Every read-back passed:

==============  =======  ====================================================
Read-back       Verdict  Figures
==============  =======  ====================================================
lef_corr_band   PASS     outline 117.882 x 131.49 um, 260 pins
lib_corr_band   PASS     Liberty port timing within 9.64 ps of the netlist
                         and SPEF (tolerance 10 ps)
sdc_corr_band   PASS     every mode and corner within 0.0005 ps of sign-off
lef_naryn_corr  PASS     outline 781.596 x 149.85 um, 353 pins
lib_naryn_corr  PASS     within 8.66 ps
sdc_naryn_corr  PASS     within 0.0005 ps
==============  =======  ====================================================

Six files have no reader and are listed as misses in the manifest: the
skew schedule, both hold-area files, both spare listings and the change
list. The change list is the same text as the trial's.
