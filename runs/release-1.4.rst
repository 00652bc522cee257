release-1.4: release 1.4 signed off from a clean clone
======================================================

Release 1.4 is commit d1e1ec7. It was cloned into an empty folder on this
machine, ``build/`` was made a link to an empty cache folder, and the whole
build ran with HOME set to an empty folder::

  HOME=<empty folder> SIGNOFF_RELEASE=1 make signoff

The rest of the environment was the session's own (PATH, FLOW_HOME,
PDK_ROOT, PYTHON_EXE). ``SIGNOFF_RELEASE=1`` gives both sign-off runs
``--release``, which compares their figures with the record in
runs/signoff.csv, written by the trial build's ``--record`` runs (base-4).
The run built both levels from the RTL to GDS, signed each off and ran the
project's own checks. 19 of 19 steps passed in 9,161 s:

==================================  ======  ========
Step                                Result  Time (s)
==================================  ======  ========
band_regs proof                     passed  1
layout corr_band                    passed  301
signoff corr_band (``--release``)   passed  1,963
check_utilization corr_band         passed  4
check_vt_share corr_band            passed  4
check_hold_area corr_band           passed  3
check_clocks corr_band              passed  45
list_spares corr_band               passed  5
scan shift corr_band                passed  43
layout naryn_corr                   passed  439
signoff naryn_corr (``--release``)  passed  4,350
check_vt_share naryn_corr           passed  9
check_hold_area naryn_corr          passed  8
list_spares naryn_corr              passed  11
flat timing                         passed  436
check_clocks flat                   passed  304
memory gates flat                   passed  319
scan shift naryn_corr               passed  914
four-state reset check              passed  2
==================================  ======  ========

Both routed DEFs equal the trial build's: SHA-256 ``7e234a57be82`` for the partition
and ``3e7f007633f4`` for the top.

Sign-off
--------

::

  SIGNOFF PASS corr_band: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS naryn_corr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

  corr_band  pass slack/setup/func/SS: 0.039524 ns, u_datapath.split[3]$_DFF_P_/QN
                  to u_datapath.g_tap[1].u_accum.half_q_before_q5[7]$_DFF_P_/D
             pass slack/hold/func/FF: 0.004945 ns, u_datapath.g_tap[0].u_accum.accum_q[22]$_DFFE_PP_/QN
                  to u_datapath.pending[200]$_DFFE_PP_/SI
             pass power/total: 16.35 mW on the run test=workload, mode func, corner TT
             pass ir/drop/VSS: 0.26771 % (at most 0.5)
             pass clocks/slew/func/TT: 50.113 ps (at most 60); 0 of 5598 pins over
             pass mutants/all: 27 of 30 caught; control: 15 of 20 caught (1 others proved equivalent)
             pass record/power_mw: 16.351, recorded as 16.351 (within 0.327)
  naryn_corr pass slack/setup/func/SS: 0.11284 ns, u_dump.g_unit[0].u_discriminator.pair_high_carry[0]$_DFFE_PP_/QN
                  to u_dump.g_unit[0].u_discriminator.pair[25]$_DFFE_PP_/D
             pass slack/hold/func/FF: 0.004638 ns, g_history[3].u_writer.wr_data[101]$_DFFE_PP_/QN
                  to g_history[3].u_bank.u_ram/wd_in[101]
             pass slack/setup/shift/SS: 0.70922 ns, rst_core_n to u_band2/rst_core_n
             pass power/total: 78.63 mW on the run test=workload, mode func, corner TT
             pass ir/drop/VDD: 0.32957 % (at most 1.5)
             pass clocks/slew/func/TT: 47.05 ps (at most 60); 0 of 9762 pins over
             pass levels/corr_band: build/signoff_run/corr_band/report.json says PASS
             pass mutants/all: 27 of 30 caught; control: 17 of 20 caught (1 others proved equivalent)
             pass record/power_mw: 78.634, recorded as 78.634 (within 1.57)

Both ``record`` checks compared their 15 figures with the trial build's and
passed, every figure equal to its record.

Against release 1.3
-------------------

The memory and group landings are those of base-4, whose layouts this run
rebuilt byte for byte (runs/base-4.rst, section "Landings"). Setup, hold
and power, from this run's sign-off reports:

==================================  ===============  ===============  ===============  ===============
Figure                              corr_band 1.3    corr_band 1.4    naryn_corr 1.3   naryn_corr 1.4
==================================  ===============  ===============  ===============  ===============
Setup at SS, func                   +20.2 ps         +39.5 ps         +44.3 ps         +112.8 ps
Setup at SS, shift                  +351.4 ps        +439.9 ps        +504.7 ps        +709.2 ps
Hold at FF, func and shift          +3.4 ps          +4.9 ps          +5.5 ps          +4.6 ps
Power, TT, steady-state window      16.66 mW         16.35 mW         79.87 mW         78.63 mW
Clock slew at TT                    within 60 ps     50.1 ps          within 60 ps     47.1 ps
==================================  ===============  ===============  ===============  ===============

Release 1.3's figures are run eco-metal-1's. The top's power is the whole
block's, with each partition counted at its own run's 16.35 mW.

The ECO margins against the rule, release 1.3 (run eco-2) and release 1.4
(run eco-3 on base-3's partition and base-4's top):

==========================  ==========================  ==========================
Margin                      Release 1.3 (eco-2)         Release 1.4 (eco-3)
==========================  ==========================  ==========================
corr_band memory inputs     6 ps, rule 8                8 ps, rule 7
corr_band setup             5 ps, rule 4                5 ps, rule 6
naryn_corr hold             12 ps, rule 12              15 ps, rule 10; partition
                                                        pins 17
naryn_corr setup            18 ps, rule 19              19 ps, rule 26
==========================  ==========================  ==========================

Hand-off
--------

In the same clone, at the release commit, ``make handoff
HANDOFF_RUN=release-1.4`` was started once the top had signed off, beside
the own checks that follow in ``make signoff``, and took 1,385 s (exit 0).
The manifest opens::

  Naryn-CORR hand-off, release 1.4
  Release 1.4, built by ``make handoff`` from commit d1e1ec7, run release-1.4.

Every read-back passed:

==============  =======  ====================================================
Read-back       Verdict  Figures
==============  =======  ====================================================
lef_corr_band   PASS     outline 117.882 x 131.49 um, 258 signal pins
lib_corr_band   PASS     Liberty port timing within 7.01 ps of the netlist
                         and SPEF (tolerance 10 ps)
sdc_corr_band   PASS     every mode and corner within 0.0005 ps of sign-off
lef_naryn_corr  PASS     outline 781.596 x 149.85 um, 351 signal pins
lib_naryn_corr  PASS     within 8.89 ps
sdc_naryn_corr  PASS     within 0.0004 ps
==============  =======  ====================================================

Five files have no reader and are listed as misses in the manifest: the
skew schedule, both hold-area files and both spare listings.


.. image:: img/base-4_naryn_corr.png
   :width: 720

*The routed top of release 1.4 (the layout of base-4, which this run rebuilt).*

Not run here: the bench probe at 0.909 ns (run bench-4), the ECO's gap
measurement (run eco-3), and CI, which ran on a clean clone of b70efa6
beside this run.
