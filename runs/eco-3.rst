eco-3: the ECO's timing against sign-off's on release 1.4's base
=================================================================

Run eco-3 measures the gap between the ECO's timing and sign-off's on release
1.4's layouts, with eco-2's scripts and method, and checks every margin
against the rule of eco-1: the worst gap of its classes, rounded up to the
next picosecond, plus one. It was made twice. The first measurement, on the
layouts of run base-2, found the top's hold margin short and set it to
15 ps. The second, on the layouts of run base-3, which are release 1.4's,
is in the last sections below, with the top measured once more on base-4,
whose top replaced base-3's.

Run base-2 is the first layout of both levels with the two settings that
eco-2 proposed. The partition's memory inputs are repaired to 8 ps
(``ECO_HOLD_MARGIN`` 9 with ``ECO_MEMORY_HOLD_EXTRA`` -1, where it was -3),
and the top's setup margin is 19 ps (it was 18).

Method
------

``scripts/eco_correlation.tcl`` ran in the router on each level's
``6_final.odb`` three times: in the flow's mode and in mode shift, both with
the level's own memory offset (-1 ps in the partition, -4 ps at the top), and
once more in the flow's mode at 0 ps. Each session made its own extraction.
The sessions read copies of the databases in ``build/eco3`` (same SHA-256,
``2ad00dfce015`` and ``31ba99a4ccfd``), so that a rebuild during the run
could not change them. The partition's three sessions took 4 to 5 s each
and the top's 8 s. For the partition, the flow's mode:

.. code-block:: sh

   out=$PWD/build/eco3
   make -s --no-print-directory --eval "corr: ; \$(call flow_make,corr_band) \
       \$(call ORFS_KEEP,corr_band) run RUN_SCRIPT=$PWD/scripts/eco_correlation.tcl \
       RUN_LOG_NAME_STEM=eco3_corr_flow NUM_CORES=2 CORR_ODB=$out/corr_band_6_final.odb \
       CORR_MODE=flow CORR_TSV=$out/corr_band.flow.tsv CORR_HOLD_NAMES=^hold[0-9]+" corr

The shift session sets ``CORR_MODE=shift``, and the session at 0 ps adds
``ECO_MEMORY_HOLD_EXTRA=0``. The top's sessions use
``$(call flow_make,naryn_corr) $(TOP_KEEP)``. The joins read the sign-off
runs of the same layouts made with ``--only slack``:

.. code-block:: sh

   python3 scripts/eco_correlation.py --eco-flow build/eco3/corr_band.flow.tsv \
       --eco-shift build/eco3/corr_band.shift.tsv --signoff build/so/band_probe3 --repair-margin 6
   python3 scripts/eco_correlation.py --eco-flow build/eco3/naryn_corr.flow.tsv \
       --eco-shift build/eco3/naryn_corr.shift.tsv --signoff build/so/top_probe3 --repair-margin 8

Each was run again with the session at 0 ps as ``--eco-flow``. The offset
moved the hold slack of every memory input by exactly its value (688
endpoints by 1 ps in the partition, 1,616 by 4 ps at the top) and left every
other slack unchanged. As in eco-1 and eco-2 the memory figures below are
therefore given without it.

==========  ===================================  ======================  =================
Level       DEF of the layout (SHA-256, start)   Sign-off slack check    Memory offset
==========  ===================================  ======================  =================
corr_band   ``8bd7941826f0``                     pass                    -1 ps
naryn_corr  ``0028dc4ac164``                     pass                    -4 ps
==========  ===================================  ======================  =================

The sign-off runs list the same DEF among their inputs, and the top's run
the same views of the partition. Both runs checked slack alone, so their
verdict is PARTIAL. The full sign-off run of the partition's layout has the
same endpoint slacks and gives the same join, figure for figure. Its verdict
is FAIL, on the clock slew check at TT (65.9 ps against at most 60 ps, on 23
of 5,598 clock pins), which this run does not address. The full run of the
top left no report. Its timing tables were complete, equal to those of the
slack-only run byte for byte, and gave the same join.

The router sessions' worst slacks agree with the ECO's last report in the
flow log (``5_4_eco.log``, after round 1 in the partition and round 2 at the
top) to 0.2 ps:

==========  ============================  =======================
Level       Router session, eco-3 (ps)    ECO's last report (ps)
==========  ============================  =======================
corr_band   setup 30.3, hold 6.1          setup 30.5, hold 6.1
naryn_corr  setup 101.1, hold 8.1         setup 101.3, hold 8.1
==========  ============================  =======================

The sessions found six memory clock gates in the partition and eight at the
top, as in eco-2. Hold in mode shift equals hold in mode func in every class
at both levels. Setup at SS was compared on 12,624 endpoints in the
partition and 23,338 at the top. Sign-off also times 10 and 26 endpoints
that the router session leaves out in mode func, the scan outputs and some
scan inputs, all with 138 ps of setup slack or more.

Gap by class
------------

Sign-off slack less the ECO's, in ps, over endpoints near their limit (hold
under 100 ps, setup under 200 ps), as the most negative figure and then the
first percentile. Every figure in the tables up to the section "The release
layouts" is of eco-3's first measurement, on run base-2, except where a
column names eco-2, which repeats
that run's figures on release 1.2's layouts.

==================  ================  ==============  ================  ==============
Hold at FF          corr_band eco-3   eco-2           naryn_corr eco-3  eco-2
==================  ================  ==============  ================  ==============
Register to reg.    -6.8 / -3.1       -6.0 / -3.1     -8.9 / -6.8       -8.0 / -6.4
Scan hop            -4.9 / -2.1       -4.4 / -2.2     -5.2 / -2.4       -4.8 / -2.4
Clock-gate enable   -2.6 / -2.5       -3.6 / -3.6     -8.3 / -7.9       -5.0 / -5.0
Memory gate enable  none near         -1.8 (1 end)    none near         none near
Port                -1.7 / -1.4       -3.1 / -3.0     -8.6 / -8.1       -8.2 / -6.1
Memory input        -5.7 / -4.2       -6.4 / -4.0     -4.9 / -3.1       -5.8 / -3.7
Partition pin                                         -13.2 / -13.2     -10.6 / -10.6
==================  ================  ==============  ================  ==============

==================  ================  ==============  ================  ==============
Setup at SS         corr_band eco-3   eco-2           naryn_corr eco-3  eco-2
==================  ================  ==============  ================  ==============
Register to reg.    +3.4 / +4.2       +3.8 / +4.5     -9.5 / -5.0       +3.3 / +4.2
Scan hop            none near         none near       none near         none near
Clock-gate enable   +8.0 / +8.0       +8.1 / +8.1     +7.1 / +7.1       +12.0 / +12.0
Memory gate enable  none near         +12.9 (2 ends)  none near         none near
Port                +3.5 / +3.5       +1.2 / +1.2     +2.3 / +3.1       +3.1 / +3.4
Memory input        +7.3 / +9.1       +9.6 / +9.6     none near         none near
Partition pin                                         -17.9 / -17.9     -17.7 / -17.7
All endpoints       -2.9              -3.0            -17.9             -17.7
==================  ================  ==============  ================  ==============

The last row is the worst setup gap over all endpoints, near their limit or
not. In the partition it is again a scan hop, ``u_datapath.final_window[3]``
with 790 ps of slack. At the top it is the partition pin
``u_band2/cmd_wdata[23]`` from ``u_bridge.core_wdata[23]``, with 159 ps. The
top's register paths now reach -9.5 ps near their limit, at
``u_dump.g_band[2].u_skid.head[2]`` with 195 ps, well inside the setup
margin.

The worst hold endpoint at sign-off is a scan hop at both levels
(``u_datapath.pending[200]`` with 5.0 ps in the partition,
``u_dump.buffer_accum[216]`` with 5.9 ps at the top). The worst memory input
at sign-off has 7.5 ps in the partition (``u_bank1.u_regfile/waddr_in[4]``)
and 6.3 ps at the top (``g_history[0].u_bank.u_ram/wd_in[106]``).

Margins
-------

Per class, by the rule, with the worst gap of eco-3 in parentheses:

==================  ================  ================  ======================================
Class, eco-3        corr_band         naryn_corr        Repaired to
==================  ================  ================  ======================================
Register to reg.    8 (6.76)          10 (8.89)         ``ECO_HOLD_MARGIN``
Scan hop            6 (4.92)          7 (5.24)          ``ECO_SCAN_HOLD_MARGIN``
Clock-gate enable   4 (2.64)          10 (8.34)         ``ECO_HOLD_MARGIN``
Memory gate enable  none near         none near         ``ECO_HOLD_MARGIN``
Port                3 (1.69)          10 (8.64)         ``ECO_HOLD_MARGIN``
Memory input        7 (5.67)          6 (4.92)          ``ECO_HOLD_MARGIN`` plus the offset
Partition pin                         15 (13.16)        ``ECO_HOLD_MARGIN``
Setup, all ends     4 (2.89)          19 (17.94)        ``ECO_SETUP_MARGIN``
==================  ================  ================  ======================================

A margin covers its classes when it is at least the largest of these values.

==========================  ================  =========  ======  =================  ==========  ======
Margin (ps)                 corr_band, eco-3  Now        Covers  naryn_corr, eco-3  Now         Covers
==========================  ================  =========  ======  =================  ==========  ======
Scan hops                   6                 6          yes     7                  8           yes
Register, gate and port     8                 9          yes     15                 12          no
Memory inputs               7                 9 - 1 = 8  yes     6                  12 - 4 = 8  yes
Setup                       4                 5          yes     19                 19          yes
==========================  ================  =========  ======  =================  ==========  ======

The two margins that eco-2 found short now cover their gaps:

==========================  ====================  ===========  ===========  ==========  =======
Margin                      Setting (was)         Gap, eco-2   Gap, eco-3   Rule asks   Covers
==========================  ====================  ===========  ===========  ==========  =======
corr_band memory inputs     9 - 1 = 8 (9 - 3)     -6.36        -5.67        7           yes
naryn_corr setup            19 (18)               -17.67       -17.94       19          yes
==========================  ====================  ===========  ===========  ==========  =======

The top's setup gap grew by 0.3 ps and still rounds to 18 ps, so 19 ps
meets the rule exactly.

The top's hold margin is short
------------------------------

At the top, ``ECO_HOLD_MARGIN`` of 12 ps does not cover the partition pins.
Their worst gap in eco-3 is -13.16 ps, so the rule asks 15 ps. In eco-2 the
same class set the margin at exactly 12 ps (-10.58 ps). Two endpoints lie
beyond 12 ps in eco-3, both fetch response inputs of ``u_band0``:

=====================================  =========  ==========  ======
Endpoint                               ECO (ps)   Sign-off    Gap
=====================================  =========  ==========  ======
``u_band0/fetch_rsp_data[5]``          102.37     89.21       -13.16
``u_band0/fetch_rsp_data[0]``          100.85     88.66       -12.19
=====================================  =========  ==========  ======

Both come from ``g_fetch[0].u_queue`` and have more than 88 ps of hold slack
at sign-off, so the shortfall costs nothing on this layout. It would matter
on a partition pin that the ECO leaves just at 12 ps, which could then reach
sign-off up to 1.2 ps short of the hold limit. Of the 71 partition-pin
endpoints near their limit, 61 are ``u_band0``'s fetch response inputs. The
other classes that ``ECO_HOLD_MARGIN`` covers at the top ask 10 ps. Commit
1e03d9f set the top's ``ECO_HOLD_MARGIN`` to 15 ps, and run base-3 was laid
out with it.

Scan hops without their buffers
-------------------------------

The shift sessions give the same estimate as eco-2 of each scan hop's hold
slack without its hold buffers:

=========================================  ===============  ===============  ===============  ===============
Figure                                     corr_band        corr_band        naryn_corr       naryn_corr
                                           eco-2            eco-3            eco-2            eco-3
=========================================  ===============  ===============  ===============  ===============
Hops with hold buffers                     171              216              283              310
Hold buffers on them                       172              219              283              310
Would pass with no buffer at 0 ps          51               42               198              216
Would fail with no buffer                  120 (5.5 mean,   174 (7.2 mean,   85 (3.3 mean,    94 (3.3 mean,
                                           46.9 worst)      42.2 worst)      31.9 worst)      28.0 worst)
Would pass with no buffer at the margin    1 (6 ps)         0 (6 ps)         0 (8 ps)         0 (8 ps)
=========================================  ===============  ===============  ===============  ===============

The release layouts
-------------------

The same sessions ran again on the layouts of run base-3, which are release
1.4's (routed DEFs ``7e234a57be82`` and ``42e950bb8208``, databases copied
to ``build/eco3`` as before), and were joined with base-3's whole sign-off
runs, which passed. The ECO's last report in the flow log gave setup 32.9 ps
and hold 6.1 ps in the partition, setup 101.0 ps and hold 7.7 ps at the top.
The sessions found 6 and 8 memory clock gates, and matched 12,631 and
23,374 hold endpoints with none left over on sign-off's side. As before, the
memory figures are taken from the session at 0 ps.

Gap by class near the limit (hold under 100 ps at FF in mode func, setup
under 200 ps at SS), most negative figure, in ps:

==================  ================  ================  ================  ================
Class               corr_band base-2  corr_band base-3  naryn_corr        naryn_corr
                                                        base-2            base-3
==================  ================  ================  ================  ================
Register to reg.    -6.8              -6.9              -8.9              -8.5
Scan hop            -4.9              -4.3              -5.2              -5.0
Clock-gate enable   -2.6              -3.6              -8.3              -6.8
Port                -1.7              -1.1              -8.6              -7.8
Memory input        -5.7              -5.4              -4.9              -4.9
Partition pin                                           -13.2             -19.2
Setup, all ends     -2.9              -4.4              -17.9             -19.6
==================  ================  ================  ================  ================

The margins by the rule, on base-3:

==========================  ===========  =======  ======  ============  ==========  ======
Margin (ps)                 corr_band    Setting  Covers  naryn_corr    Setting     Covers
==========================  ===========  =======  ======  ============  ==========  ======
Scan hops                   6            6        yes     6             8           yes
Register, gate and port     8            9        yes     10            15          yes
Partition pins                                            21            15          no
Memory inputs               7            9 - 1    yes     6             15 - 7      yes
Setup                       6            5        no      21            19          no
==========================  ===========  =======  ======  ============  ==========  ======

Three margins fall short of the rule on the release layouts, and none of
them costs slack on these layouts:

- The top's partition pins (hold). The worst near the limit is
  ``u_band0/cmd_wdata[2]`` from ``u_bridge.core_wdata[2]``, 94.4 ps at
  sign-off against 113.5 ps in the ECO, a gap of 19.2 ps. Eight of the 89
  partition-pin endpoints near the limit have gaps beyond 11 ps, all of
  them ``cmd_wdata`` inputs of ``u_band0`` and ``u_band3`` from the host
  bridge, with 83.9 ps of hold or more at sign-off. The worst partition-pin
  hold at sign-off is 64.2 ps. In base-2 the largest gaps were the fetch
  response inputs of ``u_band0`` (13.2 ps).
- The top's setup margin. The worst gap is again a partition pin,
  ``u_band1/cmd_wdata[28]`` with 158.0 ps at sign-off (19.6 ps), followed by
  ``u_bridge.band_rsp_valid[2]`` from ``u_band2/cmd_rsp_valid`` (18.3 ps,
  189.4 ps). The worst register-to-register gap near the limit is 13.1 ps.
  The top's worst setup at sign-off is 106.7 ps.
- The partition's setup margin. The worst gap over all endpoints is
  ``u_datapath.final_period[10]`` from ``u_datapath.u_code_nco.period[10]``,
  with 739.0 ps at sign-off (4.4 ps). Near the limit every class has
  sign-off more optimistic than the ECO (register paths +2.8 ps at least).
  The ECO's setup repair acted on neither level: setup was 32.9 ps in the
  partition and 101.1 ps at the top before it, well above the margins.

The partition-pin gaps moved from 13.2 to 19.2 ps between two layouts of
the same netlist, on the long host-bridge and fetch nets from the hub to the
partitions, so a single top hold margin chases them. A margin of its own for
the partition pins would keep the 15 ps for the top's registers, where the
rule asks 10. We leave the settings of release 1.4 as they are and list the
three as open.

The top of base-4
-----------------

Run base-4 laid the top out again with the trim slew rule, and the sessions
at 0 ps and in mode shift ran once more on its database, joined with its
second sign-off run (SIGNOFF PASS). Near the limit, most negative gap in ps,
and the margin that the rule asks:

==================  =========  ====  ===========  ======
Class, base-4 top   Gap        Rule  Setting      Covers
==================  =========  ====  ===========  ======
Register to reg.    -8.3       10    15           yes
Scan hop            -4.8       6     8            yes
Clock-gate enable   -7.2       9     15           yes
Port                -8.8       10    15           yes
Memory input        -5.4       7     15 - 7       yes
Partition pin       -15.8      17    15           no
Setup, all ends     -24.3      26    19           no
==================  =========  ====  ===========  ======

The worst partition-pin hold gap near the limit is ``u_band0/cmd_wdata[21]``
(92.2 ps at sign-off), and every partition-pin endpoint has at least 71.3 ps
of hold at sign-off. The worst setup gap is ``g_fetch[2].u_queue.head_addr[9]``
from ``u_band2/fetch_req_addr[9]`` (137.0 ps at sign-off, a gap of 24.3 ps),
and the top's worst setup at sign-off is 112.8 ps. The two top margins stay
short of the rule on the release layout, by 2 and 7 ps, on endpoints with
slack to spare.

The scan-hop estimate on base-3:

=========================================  ===============  ===============
Figure                                     corr_band        naryn_corr
=========================================  ===============  ===============
Hops with hold buffers                     221              250
Hold buffers on them                       222              250
Would pass with no buffer at 0 ps          48               196
Would fail with no buffer                  173 (7.4 mean,   54 (2.8 mean,
                                           41.1 worst)      39.8 worst)
Would pass with no buffer at the margin    1 (6 ps)         0 (8 ps)
=========================================  ===============  ===============

Not measured
------------

Only final layouts were compared, not the ones that the repair acted on, and
hold at SS and setup at FF were not compared. No OpenROAD session timed the
layout that sign-off exported this time, so the statement of eco-1 and eco-2
that the gap lies in the router's extraction and timer was not checked again.
The bare-hop estimate leaves out the wire and load change of removing a
buffer.
