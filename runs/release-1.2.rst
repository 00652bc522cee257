release-1.2: memory clock gating, signed off from a clean clone
===============================================================

Release 1.2 is commit 1bf25f9. It was cloned into an empty folder on a
fresh machine, ``build/`` was made a link to an empty cache folder, and the
whole build ran with an empty HOME and only the PDK and flow variables in the
environment::

  env -i PATH=... HOME=<empty folder> FLOW_HOME=... PDK_ROOT=... PDK=... \
      PYTHON_EXE=... TMPDIR=/tmp SIGNOFF_RELEASE=1 make signoff

``SIGNOFF_RELEASE=1`` gives both sign-off runs ``--release``, which compares
their figures with the record in runs/signoff.csv (written by the trial
build's ``--record`` runs, route-6 and top-7). It rebuilt both levels from
the RTL to GDS, ECOs included, at the pinned thread counts, and ran every
step of ``make signoff`` in one go. 18 of 18 steps passed in 6,961 s:

=======================================  =======  ========
Step                                     Result   Time (s)
=======================================  =======  ========
layout corr_band                         passed   199
signoff corr_band (``--release``)        passed   1,302
check_utilization corr_band              passed   2
check_vt_share corr_band                 passed   3
check_hold_area corr_band                passed   2
check_clocks corr_band                   passed   33
list_spares corr_band                    passed   3
scan shift corr_band                     passed   23
layout naryn_corr                        passed   264
signoff naryn_corr (``--release``)       passed   3,159
check_vt_share naryn_corr                passed   5
check_hold_area naryn_corr               passed   6
list_spares naryn_corr                   passed   7
flat timing                              passed   281
check_clocks flat                        passed   217
memory gates flat                        passed   231
scan shift naryn_corr                    passed   1,222
four-state reset check                   passed   2
=======================================  =======  ========

The partition's DEF is byte-identical to the trial build's (SHA-256
b97dd01c...). The top's DEF (c9ae1df6...) was not compared with the trial
build's, whose files were lost with its machine; its figures match the
record (below), and the own checks give the trial's figures to the last
digit. Both levels were later laid out again in CI's clean clone at commit
617d13e, which adds the opt-in ``BAND_MERGE_GATES`` of run power-4 and
changes records and documents, with the option off and the pinned thread
counts: both routed DEFs are byte-identical to this run's. The full digests
of this run's routed DEFs, against which release 1.3's build checks its
base (``eco/release-1.2.sha256``), are:

.. code-block:: text

   b97dd01c9f2d2efd438f004510b9558e890d2eeb41224253ae277a40587197e3  build/corr_band/final.def
   c9ae1df6e32e098cbc679ebaafa9454eb1bef7f8623893bf758b673ff9a1e143  build/naryn_corr/final.def

Sign-off
--------

::

  PASS  record       17 of 17 items passed
  SIGNOFF PASS corr_band: 28 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults

  PASS  goals        4 of 4 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS naryn_corr: 29 passed; not applicable: lock, frozen, antenna,
  rebuilt, faults

``lock`` had no lock beside the clone to compare (``signoff lock`` passes in
the working copy). The sign-off command was version 1.6d.

====================================  =====================  ====================
Figure (sign-off)                     corr_band (route-6)    naryn_corr (top-7)
====================================  =====================  ====================
Setup, func SS (ps)                   +20.3                  +44.3
Setup, shift SS (ps)                  +351.4                 +504.7
Hold, func and shift FF (ps)          +3.3                   +5.5
Hold, TT (ps)                         +10.7                  +18.0
Static IR drop                        0.30% (2.13 mV)        0.33% (2.28 mV)
Power, steady-state window (mW)       16.66                  79.86
DRC violations judged                 0                      0
Standard-cell area (um2)              4,342.3                6,530.9
Cells placed                          27,591                 38,925
Wire length (um)                      225,684                671,728
Die area (um2)                        15,500.3               117,122.2
Coverage, lines and branches          99.2%, 98.5%           98.4%, 97.5%
Mutants caught                        27 of 30, 15 of 20     27 of 30, 17 of 20
====================================  =====================  ====================

The top's goals include ``power_mw`` at most 96.77 mW, 30% below release
1.1's 138.25 mW on the same window (run power-3).

Own checks
----------

::

  check_utilization corr_band  53.97% of 14,966.3 um2                      PASS
  check_vt_share               SLVT 5.10% of cells (corr_band), 5.22%
                               (naryn_corr)                                 PASS
  check_hold_area              485 cells, 32.73 um2, 0.75% (corr_band);
                               1,089 cells, 73.32 um2, 1.12% (naryn_corr)   PASS
  list_spares                  814 cells, 86.85 um2, 2.00%, register at
                               13.36 um (corr_band); 1,224 cells,
                               139.79 um2, 2.14%, register at 18.28 um
                               (naryn_corr)                                 PASS
  check_clocks corr_band       clk_core 311.9 ps insertion, 45.6 ps skew;
                               clk_smp 165.2 / 16.6; bank_read +53.7,
                               state_macro -78.8, code_window -43.8         PASS
  flat_timing                  func SS setup +20.2, FF hold +3.2; shift
                               SS setup +398.4, FF hold +5.6                PASS
  check_clocks flat            clk_core 483.4 ps, skew 49.7 ps outside
                               groups; clk_cfg 309.2 / 6.7; clk_smp0-3
                               168.1-168.2 / 16.6; bank_read +53.7,
                               state_macro -79.8, code_window -43.8 in each
                               partition; table_read -69.5, cfg_boundary
                               -94.2                                        PASS
  memory gates flat            24 memories, 32 clock pins, 32 gates of
                               their own; worst enable setup +188.7 ps,
                               hold +63.0 ps                                PASS
  scan shift corr_band         every chain, every shifted bit as sent       SCAN PASS
  scan shift naryn_corr        every chain, no mismatch (20 min)            SCAN PASS
  four-state reset check       no control output unknown after reset        PASS

The partition's mutant draw caught 15 of 20 in control logic in this run,
where the trial build's run caught 16. Traced later (run eco-metal-1's
work): the two runs did not draw the same control mutants, although the
RTL, the synthesized netlist, the bench and the configuration hash the same.
This run's control mutants are numbered 90 to 110, and its survivor 109
(``rtl/chan_datapath.sv`` line 404, the capture condition
``valid_pipe[1] & last_pipe[1]`` of the ``final_*`` registers inverted) is a
real survivor: its proof reaches an output and its last bench run passed.
The trial's draw, like that of run merge-2, placed that mutant at number
116, outside the 20 counted, and its number 109 is ``rtl/tap_accum.sv`` line
135, which both draws catch. Seven later draws at ``-j`` 1 to 4, under
load and in other folders, gave this run's draw byte for byte; what gave the
trial's draw was not found in the project's files. Both counts are above
the bar of 70%. The top's survivors are 9, 16 and 29, and 93, 106 and 109 in control logic, as in the
trial's run.

Equivalence with release 1.1
----------------------------

In the same clone, after the run, ``make equiv-release-corr_band
equiv-release-naryn_corr`` proved each level's synthesized netlist equal to
release 1.1's RTL (commit 5c91f0e), with each memory compared at its
enabled edges (exit 0 at both levels), and the doctored targets, in which
two memories' gates trade their enables, ended with a difference at a
memory's recorder at both levels ("caught").

Hand-off
--------

``make handoff HANDOFF_RUN="corr_band=route-6 naryn_corr=top-7"`` then ran
in the same clone, at commit 1bf25f9, in about 21 min; no layout target ran
again. It wrote the top's own LEF and Liberty views, one corner a session,
and read every view back with its consumer::

  PASS check_handoff_lef   corr_band, naryn_corr
  PASS handoff_lib         corr_band, naryn_corr
  PASS handoff_sdc         corr_band, naryn_corr
  MISS skew_schedule.tcl, hold_area.txt (both levels), spares.tsv (both
       levels): read back by no program

The Liberty views' port timing came within 9.63 ps of the netlist and SPEF
at the worst (the partition's hold at slow; tolerance 10 ps), and the top's
within 8.66 ps. Each of the twelve SDC files (two modes, three corners, two
levels) gave sign-off's worst setup and hold slack of its mode and corner
to within 0.0005 ps. The manifest names commit 1bf25f9 and runs route-6
and top-7 for every file.

The partition's fast view gives a clock-to-output (least load of the table)
of about 190 ps for ``res_valid`` against about 340 ps in the slow view, so
the fast view does not carry the slow corner's delays: each corner's view is
written in a session that loads that corner alone.

Not run
-------

The top's DEF against the trial build's (see above). CI (``.ci/run``) is
not part of this run; its result is in the README. Sign-off was not run on
the layouts of 617d13e, which are byte-identical to this run's.
