release-1.0: one make signoff from a clean clone, with --release at each level
==============================================================================

Release 1.0 is commit c71d125. It was cloned into an empty folder and built
with an empty HOME, the PDK and flow variables and nothing else in the
environment::

  env -i PATH=... HOME=<empty folder> FLOW_HOME=... PDK_ROOT=... PDK=... \
      PYTHON_EXE=... TMPDIR=/tmp SIGNOFF_RELEASE=1 make signoff

The run rebuilt both levels from the RTL: synthesis, floorplan, placement,
clock tree, global and detailed routing, the ECO on the routed layout, fill
and GDS, and the partition's views for the top. The flow ran at its pinned
thread counts (8 for the partition, 6 for the top, the same for detailed
routing and the ECO; 4 for synthesis), and the sign-off command with 8 jobs
and ``--release`` at each level. The layouts are runs route-4 and top-5;
their DEF files are byte-identical to a trial build of the same commit.

Steps
-----

=============================  =======  ========
Step                           Verdict  Time (s)
=============================  =======  ========
layout corr_band               passed   260
signoff corr_band              passed   1,733
check_utilization corr_band    passed   5
check_vt_share corr_band       passed   5
check_hold_area corr_band      passed   5
check_clocks corr_band         passed   58
scan shift corr_band           passed   2
layout naryn_corr              passed   416
signoff naryn_corr             passed   4,469
check_vt_share naryn_corr      passed   9
check_hold_area naryn_corr     passed   8
flat timing                    passed   334
check_clocks flat              passed   296
scan shift naryn_corr          passed   12
four-state reset check         passed   2
=============================  =======  ========

::

  15 passed, 0 failed in 7614 s

The whole run took 2 h 7 min. The partition's layout step includes its
synthesis and its views, and the top's its synthesis.

Sign-off
--------

::

  SIGNOFF PASS corr_band: 28 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults
  SIGNOFF PASS naryn_corr: 29 passed; not applicable: lock, frozen, antenna,
  rebuilt, faults
  naryn_corr levels: build/signoff_run/corr_band/report.json says PASS
  naryn_corr record: 132.61, recorded as 132.75 (within 2.65) [power_mw]
  naryn_corr mutants: 90 % (at least 85), 27 of 30 caught; control 85 %
  (at least 70), 17 of 20 caught

====================================  =====================  ====================
Figure (sign-off)                     corr_band (route-4)    naryn_corr (top-5)
====================================  =====================  ====================
Setup, func SS (ps)                   +47.6                  +79.2
Setup, shift SS (ps)                  +376.3                 +631.2
Hold, func and shift FF (ps)          +19.2                  +18.7
Hold, TT (ps)                         +32.8                  +34.1
Static IR drop                        0.29% (2.06 mV)        0.57% (3.98 mV)
Power on the workload (mW)            24.3                   132.6
DRC violations judged                 0                      0
Standard-cell area (um2)              4,494.7                7,173.8
Wire length (um)                      218,318                704,162
Die area (um2)                        16,336.9               121,786.9
Clock slew at registers (ps)          31.0                   32.6
Port register skew, clk_core (ps)     11.1                   21.6
Coverage, lines and branches          99.2%, 98.5%           98.4%, 97.5%
====================================  =====================  ====================

The ``lock`` check had nothing to compare in the clone's folder, which has
no lock beside it; in the working copy and in CI ``signoff lock`` passes on
the same files. ``antenna`` is not applicable to the kit, and ``frozen``,
``rebuilt`` and ``faults`` have nothing configured.

The partition's mutant check left survivors 6, 15 and 19 of 30 and five of
20 in control logic, above both bars; the top's bench-3 record covers the
top's survivors.

Own checks
----------

::

  check_utilization corr_band  52.14% of 15,788.6 um2                       PASS
  check_vt_share               SLVT 5.38% of 29,244 cells (corr_band),
                               4.15% of 46,643 (naryn_corr)                  PASS
  check_hold_area              232.45 of 4,494.69 um2, 5.17% (corr_band);
                               634.49 of 7,173.81 um2, 8.84% (naryn_corr)    PASS
  check_clocks corr_band       clk_core 260.8 ps insertion, 28.9 ps skew;
                               bank_read +56.6, state_macro -74.2,
                               code_window -42.8                             PASS
  flat_timing                  func SS setup +47.6, FF hold +18.7; shift
                               SS setup +490.0, FF hold +19.2; 0 loaded
                               drivers without parasitics                    PASS
  check_clocks flat            clk_core 449.1 ps, skew 51.3 ps outside
                               groups; clk_cfg 286.7 / 5.4; clk_smp 177.6 /
                               20.8; hub 356.7 ps, partitions 352.8 to
                               358.3 ps; table_read -65.8, cfg_boundary
                               -101.1                                        PASS
  scan shift corr_band         5 chains, every shifted bit as sent           SCAN PASS
  scan shift naryn_corr        23 chains, 0 mismatches                       SCAN PASS
  four-state reset check       no control output unknown after reset         PASS

Hand-off
--------

``make handoff HANDOFF_RUN="corr_band=route-4 naryn_corr=top-5"`` then ran
in the same clone (10 min 50 s) and passed. It wrote the top's own LEF and
Liberty views, and every view was read back by its consumer:

::

  lef_corr_band   PASS  outline 121.014 x 135 um, 260 pins (236 north M5,
                        22 south M5, supplies on M6)
  lef_naryn_corr  PASS  outline 794.124 x 153.36 um, 353 pins (263 north M5,
                        88 south M5, supplies on M7)
  lib_corr_band   PASS  484 port checks a corner; largest gap 6.1 ps at SS,
                        2.7 ps at FF (tolerance 10 ps)
  lib_naryn_corr  PASS  562 port checks a corner, 10 unread inputs without an
                        arc on either side; largest gap 8.8 ps at SS, 3.7 ps
                        at FF
  sdc_corr_band   PASS  setup SS +47.57 func, +376.26 shift; hold FF +19.18
                        in both modes (sign-off +47.6, +376.3, +19.2)
  sdc_naryn_corr  PASS  setup SS +79.17 func, +631.15 shift; hold FF +18.70
                        in both modes (sign-off +79.2, +631.2, +18.7)
  GDS corr_band: already merged in the top's GDS, identical to the
  partition's own

The skew schedule and the two hold-area files have no reader, and the
manifest lists them as misses.

Not run
-------

- Test patterns: scan is checked by shifting through every chain, and no
  pattern set is generated.
- The top's own clock and group check on its DEF with the partition's views
  cannot run; the top's clocks and groups are checked on both levels flat.
- Figures on paths into the memories rest on their typical-only views and
  are estimates, as are the power and IR figures that take the memories'
  power from the specification.
