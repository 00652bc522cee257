release-1.1: power and area recovery, spare cells and a 54% outline
===================================================================

Release 1.1 is commit 5c91f0e, built from the frozen RTL of release 1.0.
It was cloned into an empty folder and built with an empty HOME and only the
PDK and flow variables in the environment::

  env -i PATH=... HOME=<empty folder> FLOW_HOME=... PDK_ROOT=... PDK=... \
      PYTHON_EXE=... TMPDIR=/tmp make signoff

The run was started with ``SIGNOFF_RELEASE=1 SIGNOFF_RECORD=1``. It rebuilt
both levels from the RTL to GDS, ECOs included, at the pinned thread counts
(8 for the partition, 6 for the top): the partition is run route-5 (238 s)
and the top run top-6 (374 s). The partition's DEF is byte-identical to the
last trial build of the same settings. Both sign-off steps stopped at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the checks that read the sign-off runs (the partition's clock check, flat
timing, the flat clock check and both scan shifts) failed for want of
input. The other checks passed. The sign-off command then ran at each level,
one at a time, with ``--record`` and 8 jobs, on the same build, and the
checks that had no input were run by hand on its results. ``make signoff``
now refuses the two options together. Last, the sign-off command ran at
each level with ``--release`` on the same build, one level at a time, and
compared its figures with the record that the runs above had written
(runs/signoff.csv). The partition's run passed in 30 min::

  SIGNOFF PASS corr_band: 28 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults

The top's ``--release`` run passed in 58 min::

  SIGNOFF PASS naryn_corr: 29 passed; not applicable: lock, frozen, antenna,
  rebuilt, faults

Both ``record`` checks compared 17 figures each and passed.

Sign-off
--------

::

  SIGNOFF PASS corr_band: 27 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults, record
  SIGNOFF PASS naryn_corr: 28 passed; not applicable: lock, frozen, antenna,
  rebuilt, faults, record

``record`` wrote the figures instead of comparing them, and ``lock`` had no
lock beside the clone to compare (``signoff lock`` passes in the working
copy). The partition's run took 32 min and the top's 61 min.

====================================  =====================  ====================
Figure (sign-off)                     corr_band (route-5)    naryn_corr (top-6)
====================================  =====================  ====================
Setup, func SS (ps)                   +31.1                  +68.4
Setup, shift SS (ps)                  +361.3                 +701.2
Hold, func and shift FF (ps)          +5.2                   +4.3
Hold, TT (ps)                         +13.0                  +16.0
Static IR drop                        0.25% (1.71 mV)        0.48% (3.34 mV)
Power on the workload (mW)            24.40                  132.52
DRC violations judged                 0                      0
Standard-cell area (um2)              4,310.7                6,564.2
Wire length (um)                      223,048                674,780
Die area (um2)                        15,500.3               117,122.2
Clock slew at registers (ps)          29.9                   42.7
Port register skew, clk_core (ps)     18.9                   13.5
Coverage, lines and branches          99.2%, 98.5%           98.4%, 97.5%
Mutants caught                        27 of 30, 15 of 20     27 of 30, 17 of 20
====================================  =====================  ====================

The partition's own mutant draw leaves 6, 15 and 19 of 30 and five of 20 in
control logic, as in release 1.0; the top's survivors are bench-3's.

Own checks
----------

::

  check_utilization corr_band  53.76% of 14,966.3 um2                      PASS
  check_vt_share               SLVT 6.17% of cells (corr_band), 5.20%
                               (naryn_corr)                                 PASS
  check_hold_area              30.94 of 4,310.74 um2, 0.72% (corr_band);
                               101.08 of 6,564.22 um2, 1.54% (naryn_corr)   PASS
  list_spares                  814 cells, 86.85 um2, 2.01%, register at
                               13.51 um (corr_band); 1,224 cells,
                               139.79 um2, 2.13%, register at 18.57 um
                               (naryn_corr)                                 PASS
  check_clocks corr_band       clk_core 271.5 ps insertion, 42.6 ps skew;
                               bank_read +52.3, state_macro -75.7,
                               code_window -50.9                            PASS
  flat_timing                  func SS setup +31.1, FF hold +4.3; shift
                               SS setup +495.8, FF hold +5.2                PASS
  check_clocks flat            clk_core 468.4 ps, skew 56.2 ps outside
                               groups; clk_cfg 300.1 / 3.9; clk_smp 192.9 /
                               22.3; hub 371.1 ps, partitions 369.1 to
                               375.1 ps; table_read -77.3, cfg_boundary
                               -98.9                                        PASS
  scan shift corr_band         5 chains, every shifted bit as sent          SCAN PASS
  scan shift naryn_corr        23 chains, 0 mismatches (about 16 min)       SCAN PASS
  four-state reset check       no control output unknown after reset        PASS

Hand-off
--------

``make handoff HANDOFF_RUN="corr_band=route-5 naryn_corr=top-6"`` then ran
in the same clone (about 9 min), after the clone had been brought to commit
dc13bc1, whose only changes to the build are the spare listing in the
hand-off and ``make signoff``'s options; no layout target ran again. It
wrote the top's own LEF and Liberty views and read every view back with its
consumer::

  PASS check_handoff_lef   corr_band, naryn_corr
  PASS handoff_lib         corr_band, naryn_corr
  PASS handoff_sdc         corr_band, naryn_corr
  MISS skew_schedule.tcl, hold_area.txt (both levels), spares.tsv (both
       levels): read back by no program

The manifest names the commit as dc13bc1 with one path changed in the work
tree, which is runs/signoff.csv as the ``--record`` runs rewrote it.

Power
-----

The workload power is broken down line by line against release 1.0 in
runs/power-2.rst. The whole block's figure went from 132.61 to 132.52 mW:
the top's own clock tree fell by 0.34 mW and each partition's tree rose by
0.09 mW.

Not run
-------

The ``--release`` runs ran after the recording runs on the same build, not
within one ``make signoff``. The trial builds on the way are in
runs/route-5.rst;
only their own checks and, for three of them, sign-off's timing and
electrical checks were run.
