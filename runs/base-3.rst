base-3: the trial build, and the top's clock slew
=================================================

The first trial build of release 1.4: ``SIGNOFF_RECORD=1 make signoff`` on
commit 1e03d9f, from an empty build folder, with the trims of 5d6c7c8 and the
top's hold margin of 15 ps. The partition signed off; the top failed one
sign-off check, the clock slew at TT, on a trim buffer that the fix of run
base-2 still allowed. The run was stopped after the flat checks, since the
top is built again (run base-4). The top's scan shift, already started, ran
on to the end and passed (0 mismatches on 23 chains); the four-state reset
check did not run.

======================================  ======  ========
Step                                    Result  Time (s)
======================================  ======  ========
band_regs proof                         passed  1
layout corr_band                        passed  269
signoff corr_band (``--record``)        passed  1,798
check_utilization corr_band             passed  4
check_vt_share corr_band                passed  6
check_hold_area corr_band               passed  5
check_clocks corr_band                  passed  67
list_spares corr_band                   passed  5
scan shift corr_band                    passed  69
layout naryn_corr                       passed  506
signoff naryn_corr (``--record``)       FAILED  3,790
check_vt_share naryn_corr               passed  5
check_hold_area naryn_corr              passed  4
list_spares naryn_corr                  passed  7
flat timing                             passed  279
check_clocks flat                       passed  187
memory gates flat                       passed  288
scan shift naryn_corr                   passed  about 1,440
four-state reset check                  not run
======================================  ======  ========

::

  SIGNOFF PASS corr_band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL naryn_corr (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The top's clock slew
--------------------

::

  fail  clocks/slew/func/TT: 62.268 ps (at most 60), u_bridge.core_write$_DFFE_PP_/CLK; 37 of 9762 pins over

All 37 pins hang on one leaf net of ``cfg_boundary``, whose trim buffer is
a BUFx4f in SLVT driving 38 registers of the host bridge. Timed on
sign-off's netlist and parasitics, that net reaches 62.3 ps at TT and
85.7 ps at SS. The rule of base-2 lets a group with register pins trim with
the SLVT buffers alone, and the nearest landing chose the weakest of them
that still drives a large leaf. In the partition the worst register clock
pin is a BUFx2 in SLVT on 23 registers of ``bank_read``, 50.1 ps at TT and
71.2 ps at SS.

The fix (commit 1421963, ``constraints/skew_schedule.tcl``): a group
with register pins also refuses a trim cell that leaves its pins above
78 ps of clock slew at the slowest corner that the tree stage loads. From
the two nets above, 78 ps at SS is about 57 ps at TT. The memory groups keep
every cell, as before.

Landings
--------

On sign-off's extraction, flat on both levels (``check_clocks`` and
``check_memory_gates`` on the sign-off netlists and parasitics), against
release 1.3 (run eco-metal-1, the same figures as release 1.2):

================================  ==============  ================  ================
Memory clock pins (ps)            Limit           Release 1.3       base-3
================================  ==============  ================  ================
Sample banks, read (clk_core)     within 20       +42 to +57        -0.6 to 0.0
Sample banks, write (clk_smp)     within 20       about +60         -2.5 to +0.1
History banks (clk_core)          within 20       +31 to +33        +0.4 to +6.9
================================  ==============  ================  ================

==================  ==========  ==================  ==================
Group (ps)          Plan        Release 1.3         base-3
==================  ==========  ==================  ==================
``bank_read``       +60         +53.7 (6.3)         +55.2 (4.8)
``state_macro``     -80         -79.9 (0.1)         -75.3 (4.7)
``code_window``     -50         -43.9 (6.1)         -49.1 (0.9)
``table_read``      -80         -69.5 (10.5)        -77.5 (2.5)
``cfg_boundary``    -100        -94.2 (5.8)         -98.5 (1.5)
==================  ==========  ==================  ==================

The distance from plan is in parentheses. The partition's groups are the
same in all four instances. ``state_macro``'s two memories land at -80.4
and -70.2 ps, each with one trim buffer, and their mean at -75.3 ps.

Figures
-------

=======================================  ==================  ==================
Figure                                   corr_band           naryn_corr
=======================================  ==================  ==================
Setup at SS, func (sign-off)             +39.5 ps            +106.7 ps
Hold at FF, func and shift (sign-off)    +4.9 ps             +4.8 ps
Power, TT, steady-state window           16.35 mW            78.62 mW
Static IR drop, VDD / VSS                0.26 / 0.27%        0.33 / 0.33%
Utilization (own)                        53.76%
SLVT share of cells (own)                5.89%               5.21%
Hold-buffer area (own)                   0.92%               1.22%
Spare cells, share / reach (own)         2.01%, 13.6 um      2.14%, 18.5 um
Clock slew at TT (sign-off)              50.1 ps             62.3 ps (fail)
=======================================  ==================  ==================

Flat, on both levels: setup +39.5 ps at SS and hold +4.8 ps at FF in
``func``, hold +6.2 ps at FF in ``shift``; clk_core 488.1 ps of insertion
and 57.4 ps of skew outside the groups, clk_smp 166.3 and 9.1 ps, clk_cfg
288.9 and 7.0 ps; every memory clock pin behind its own gate (32 of 32),
enables +209.9 ps setup and +108.8 ps hold.

Run eco-3 measured the ECO's gap to sign-off on these layouts (section
"The release layouts"). The partition's layout is the one that release 1.4
keeps (run base-4).

.. image:: img/base-3_corr_band.png
   :width: 240

Not run: the four-state reset check, which the stop cut off. The top's own
checks and the flat checks ran on a top that is now replaced.
