base-4: the top with the slew rule for trim cells, and the record
=================================================================

Run base-3 signed off the partition and failed the top on one leaf of
``cfg_boundary``, whose BUFx4f trim reached 62.3 ps of clock slew at TT.
Commit 1421963 makes a group with register pins refuse a trim cell that
leaves its pins above 78 ps at SS. This run is the trial build of that
commit, and it wrote the record of release 1.4 (runs/signoff.csv).

Both levels were laid out again from the build of base-3. The partition
came out with the same routed DEF (SHA-256 ``7e234a57be82``), since the
rule refused no cell there. The top was laid out anew and signed off with
``--record``, followed by the top part of ``make signoff``: the top's own
checks, the flat checks on the partition's sign-off run of base-3 and the
top's scan shift.

That first sign-off run of the top failed one check, ``levels``:

::

  FAIL  levels       0 of 1 items passed, 0 s
  corr_band no run of its own has judged this GDS; see 'signoff help levels'

The rebuilt partition's GDS differs in its bytes from the one that base-3's
partition run had judged, though the layout is the same, so no partition
run stood for it. Without that run the top counts none of the partitions'
power, and the run recorded 13.23 mW for the whole block. The partition
was therefore signed off again with ``--record`` on the rebuilt GDS, and the
top's sign-off run repeated on the same top layout, which wrote the record
that release 1.4 holds.

======================================  ======  ========
Step                                    Result  Time (s)
======================================  ======  ========
layout corr_band (same routed DEF)      passed  about 270
layout naryn_corr                       passed  about 590
signoff naryn_corr (``--record``)       FAILED  3,954
check_vt_share naryn_corr               passed  5
check_hold_area naryn_corr              passed  5
list_spares naryn_corr                  passed  6
flat timing                             passed  392
check_clocks flat                       passed  301
memory gates flat                       passed  275
scan shift naryn_corr                   passed  910
four-state reset check                  passed  1
signoff corr_band (``--record``)        passed  about 1,760
signoff naryn_corr (``--record``)       passed  3,720
======================================  ======  ========

The last two rows are the second runs. The flat checks and the scan shift
read the partition's sign-off netlist and parasitics of base-3, which are
those of the same routed DEF.

The slew
--------

The rule refused the BUFx4f on that leaf, and the nearest landing took a
BUFx6f in SLVT. The worst clock pin is the same register as before:

::

  base-3  FAIL clocks/slew/func/TT: 62.268 ps (at most 60), u_bridge.core_write$_DFFE_PP_/CLK; 37 of 9762 pins over
  base-4  pass clocks/slew/func/TT: 47.05 ps (at most 60), u_bridge.core_write$_DFFE_PP_/CLK; 0 of 9762 pins over

``cfg_boundary`` landed 4.1 ps early of plan, flat, against 1.5 ps in base-3.
``table_read``, whose memory pins the rule leaves alone, landed 7.1 ps late
of plan (2.5 ps in base-3): the top's tree changed around it.

Landings
--------

Flat, on sign-off's netlists and parasitics (own ``check_clocks`` and
``check_memory_gates``), against release 1.3 (run eco-metal-1):

================================  ==============  ================  ================
Memory clock pins (ps)            Limit           Release 1.3       base-4
================================  ==============  ================  ================
Sample banks, read (clk_core)     within 20       +42 to +57        -0.6 to 0.0
Sample banks, write (clk_smp)     within 20       about +60         -2.5 to +0.1
History banks (clk_core)          within 20       +31 to +33        +1.3 to +6.6
================================  ==============  ================  ================

==================  ==========  ==================  ==================
Group (ps)          Plan        Release 1.3         base-4
==================  ==========  ==================  ==================
``bank_read``       +60         +53.7 (6.3)         +55.2 (4.8)
``state_macro``     -80         -79.9 (0.1)         -75.3 (4.7)
``code_window``     -50         -43.9 (6.1)         -49.1 (0.9)
``table_read``      -80         -69.5 (10.5)        -72.9 (7.1)
``cfg_boundary``    -100        -94.2 (5.8)         -104.1 (4.1)
==================  ==========  ==================  ==================

Setup, hold and power
---------------------

==================================  ===============  ==============  ==============
Figure                              Release 1.3      corr_band       naryn_corr
==================================  ===============  ==============  ==============
Setup at SS, func (sign-off)        +20.2 / +44.3    +39.5 ps        +112.8 ps
Setup at SS, shift (sign-off)       +351.4 / +504.7  +439.9 ps       +709.2 ps
Hold at FF, both modes (sign-off)   +3.4 / +5.5      +4.9 ps         +4.6 ps
Power, TT, steady-state window      16.66 / 79.87    16.35 mW        78.63 mW
Static IR drop, worst rail          0.30 / 0.33%     0.27%           0.33%
Clock slew at TT (sign-off)         within 60        50.1 ps         47.1 ps
SLVT share of cells (own)           5.1 / 5.2%       5.89%           5.23%
Hold-buffer area (own)              0.75 / 1.12%     0.92%           1.21%
Spare cells, share and reach (own)  2.00 / 2.14%     2.01%, 13.6 um  2.13%, 18.5 um
==================================  ===============  ==============  ==============

Release 1.3's column gives the partition, then the top; the partition and
the top of release 1.4 are base-4's (the partition's figures equal base-3's).

The power of release 1.3 is that of its patched layouts (run eco-metal-1),
whose whole block drew 79.87 mW. Flat, on both levels: setup +39.5 ps at SS
and hold +4.6 ps at FF in ``func``, hold +6.0 ps at FF in ``shift`` (release
1.3: +20.1, +3.4 and +5.6 ps). clk_core has 489.3 ps of insertion and 56.8 ps
of skew outside the groups, clk_smp 166.3 and 9.1 ps, clk_cfg 289.0 and
6.8 ps. Every memory clock pin is behind its own gate (32 of 32), with
enables at +209.9 ps of setup and +109.4 ps of hold.

The worst paths of the top's second run:

::

  pass slack/setup/func/SS: 0.11284 ns (at least 0), u_dump.g_unit[0].u_discriminator.pair_high_carry[0]$_DFFE_PP_/QN
       to u_dump.g_unit[0].u_discriminator.pair[25]$_DFFE_PP_/D
  pass slack/hold/func/FF: 0.004638 ns (at least 0), g_history[3].u_writer.wr_data[101]$_DFFE_PP_/QN
       to g_history[3].u_bank.u_ram/wd_in[101]
  pass slack/setup/shift/SS: 0.70922 ns (at least 0), rst_core_n to u_band2/rst_core_n
  pass levels/corr_band: build/signoff_run/corr_band/report.json says PASS
  SIGNOFF PASS naryn_corr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's second run gave the same 15 recorded figures as base-3's
(setup +39.5 ps, hold +4.9 ps, 16.35 mW), and SIGNOFF PASS with 28 checks
passed.

The layout of the top:

.. image:: img/base-4_naryn_corr.png
   :width: 720

Not run: the top's own checks, flat checks and scan shift were not repeated
after the second top run, which signed off the same layout.
