route-6: the partition with its memory clocks gated
===================================================

route-6 is the partition of release 1.2. The RTL now puts a kit clock gate in
front of each of the partition's six memory clock pins, enabled by the
memory's own enable (the sample banks' read and write clocks, the state and
accumulator macros). The floorplan, outline, spare grid and repair margins
are release 1.1's. Three trial builds led to it, judged at the tree stage and
after routing.

.. image:: img/route-6_corr_band.png
   :alt: Routed corr_band, run route-6

Trials
------

====  ==================================================  ====================================
Run   Tree stage                                          Result
====  ==================================================  ====================================
1     Gate as synthesized (ICGx1), hung on the tree like  state_macro stuck at -1.6 ps against
      a memory pin; the early-group lifting moves the     -80 with the gates at the root: the
      gate's clock pin up the tree                        stage stopped ("no buffer cell lands
                                                          every group")
2     Gate sized to ICGx5 and fed by a buffer of its      state_macro -74.3 ps routed; the
      own, which the schedule lifts with the gate         banks' read clocks +58 and +63 ps
                                                          late of balanced
3     Memories outside the groups lifted while more than  Signed off (below)
      20 ps late; trial routes on a legal placement
====  ==================================================  ====================================

In trial 1 the ICGx1 drove the 25 fF memory clock pin with an edge of over
300 ps at SS, and once its clock pin had climbed to the tree's root the
memory still landed at balanced. The gate is now sized to ICGx5, whose edge
into that pin is about 75 ps, and it keeps the buffer beside it, so that
lifting adds only wire ahead of the buffer. In trial 2 the memories outside
the groups sat a gate's delay behind their leaf's registers. For the sample
banks that put the read clock as late as the ``bank_read`` registers that
take its data, which undoes that group. The schedule now lifts each such
memory with its gate and buffer, and the tree-stage log of route-6 gives
+17.1 and +18.5 ps for the two read clocks.

The gates and their buffers were placed on the memory pins until the final
legalization, so the trial global routes measured them where no cell can
stand. The trials now legalize first.

Sign-off
--------

The sign-off run of route-6 with ``--record`` gave SIGNOFF PASS, 28 checks
passed and six not applicable:

.. code-block:: text

   PASS  slack        ... setup_slack_func_SS 0.020304, hold_slack_func_FF 0.003301
   PASS  power        4 of 4 items passed
           note: activity is counted from 62694 to 110265 ns of the run's 112234
   PASS  mutants      27 of 30 caught; control 16 of 20 caught (2 proved equivalent)
   SIGNOFF PASS corr_band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================================  ==============  ==============
Figure                                route-5 (1.1)   route-6 (1.2)
====================================  ==============  ==============
Setup at SS, func / shift             +31.1 / +361.3  +20.3 / +351.4
Hold at FF                            +5.2            +3.3
Power, steady-state window (TT)       25.84 mW        16.66 mW
Power, whole run (TT)                 24.40 mW        not measured
Cells placed                          27,383          27,591
Standard-cell area                    4,310.7 um2     4,342.3 um2
Utilization (own)                     53.76%          53.97%
Hold buffers (own)                    486, 30.94 um2  485, 32.73 um2
                                      (0.72%)         (0.75%)
SLVT share of cells (own)             6.17%           5.10%
Spare cells (own)                     2.01%, 13.5 um  2.00%, 13.4 um
Static IR drop                        0.25%           0.30%
clk_core insertion / skew (own)       271.5 / 42.6    311.9 / 45.6 ps
Groups (own): bank_read,              +52.3, -75.7,   +53.7, -78.8,
state_macro, code_window              -50.9 ps        -43.8 ps
====================================  ==============  ==============

The worst setup path runs from the band's pending carrier offset into the
prefetch state (the rate-offset adder), which the flow's own report gave at
+7.8 ps and sign-off at +20.3 ps. The mutant survivors are those of release
1.1 (6, 15 and 19; control 90, 94, 98 and 105). ``clk_core``'s insertion rose by
40 ps to 311.9 ps, within the 600 ps limit; which sinks set it was not
traced.

The power fell by 9.18 mW, or 35.5%, on the window. Run power-4 breaks it
down by line.

Not run on route-6: the whole-run power figure, and the ECO correlation,
which run eco-2 measures.
