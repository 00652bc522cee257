eco-2: the ECO's timing against sign-off's on release 1.2's layouts
====================================================================

Release 1.2 puts a clock gate of its own in front of each of the 32 memory
clock pins, six in each partition and eight at the top. Each gate is an
ICGx5 that the tree stage places beside its memory's clock pin. In the
partition the gated clocks of ``u_state`` and ``u_accum`` also pass three
buffers of the skew schedule's ``state_macro`` group. The ECO's repair
margins come from eco-1, which measured the gap between the ECO's timing and
sign-off's on one layout per level of release 1.0. This run measures the gap
again on release 1.2's layouts (route-6 and the top built on it) with the
same scripts, so that every margin has a second sample, and checks where the
enables of the new gates fall.

Method
------

As in eco-1, ``scripts/eco_correlation.tcl`` ran in the router on the
router's database of each level's final stage, once in the flow's mode and
once in mode shift, and ``scripts/eco_correlation.py`` joined its endpoint
slacks with those of the sign-off run of the same layout. The memory offset
was the flow's own, -3 ps in the partition and -4 ps at the top. It moves
the hold slack of the memory inputs by exactly its value and leaves every
other endpoint alone (a session at 0 ps at each level showed this), so the
memory figures below are given without it, as eco-1's are without its +4 ps.

==========  ===================================  ==================  =================
Level       DEF of the layout (SHA-256, start)   Sign-off verdict    Memory offset
==========  ===================================  ==================  =================
corr_band   ``b97dd01c9f2d``                     PASS                -3 ps
naryn_corr  ``c9ae1df6e32e``                     PASS                -4 ps
==========  ===================================  ==================  =================

The router sessions' worst slacks agree with the ECO's last report in the
flow log to 0.2 ps:

==========  =======================  =======================
Level       Router session (ps)      ECO's last report (ps)
==========  =======================  =======================
corr_band   setup 7.8, hold 5.7      setup 7.9, hold 5.7
naryn_corr  setup 33.7, hold 8.1     setup 33.9, hold 8.1
==========  =======================  =======================

The same script in OpenROAD, on the layout that each sign-off run exported,
wrote a SPEF equal to sign-off's apart from the date and agreed with sign-off
to 0.1 ps in every class, except where eco-1 explains why: the memory offset,
the setup uncertainty that the memory pins lose, the ports (within 1.6 ps)
and 40 register endpoints (up to 5.8 ps, all with 42 ps of slack or more).
The gap below therefore lies in the router's extraction and timer, as in
eco-1. Hold in mode shift equals hold in mode func in every class at both
levels.

Memory gate enables
-------------------

eco-1's classes put the enable of a memory's gate with the clock gates that
synthesis inserts. To see them apart, ``eco_correlation.tcl`` now walks back
from every memory clock pin through any buffers to the ICG that drives it and
lists the gates in its output, and ``eco_correlation.py`` classes their
enables as memory gate enables. It found six gates in the partition, which
is placed four times, and eight at the top, so all 32. The Python script
stops where the end record does not count the gates, where a gate record has
no name and where the files of the two modes name different gates, and each
was seen once on an edited copy.

==============================================  ===============  ===============
Figure (ps)                                     corr_band        naryn_corr
==============================================  ===============  ===============
Gate enables compared                           6                8
Worst sign-off hold at FF                       63.0             105.6
Worst hold gap, gate enables                    -3.4             -3.7
Worst hold gap, other clock gates (all, near)   -7.5, -3.6       -7.7, -5.0
Worst sign-off setup at SS                      183.7            494.9
Worst setup gap, gate enables                   +1.6             +5.2
==============================================  ===============  ===============

The memory gates' gaps lie inside those of the other clock gates at both
levels, and their slack is far from either limit. They need no margin of
their own, and ``ECO_HOLD_MARGIN`` covers them with the other clock gates.
The scripts keep them in a class of their own so that later runs show them.

Gap by class
------------

Sign-off slack less the ECO's, in ps, over endpoints near their limit (hold
under 100 ps, setup under 200 ps), as the most negative figure and then the
first percentile. The eco-1 columns repeat that run's figures.

==================  ================  ==============  ================  ==============
Hold at FF          corr_band         eco-1           naryn_corr        eco-1
==================  ================  ==============  ================  ==============
Register to reg.    -6.0 / -3.1       -7.9 / -3.4     -8.0 / -6.4       -8.3 / -5.6
Scan hop            -4.4 / -2.2       -4.5 / -2.2     -4.8 / -2.4       -6.5 / -2.6
Clock-gate enable   -3.6 / -3.6       -3.3 / -3.3     -5.0 / -5.0       -6.2 / -6.0
Memory gate enable  -1.8 (1 end)                      none near
Port                -3.1 / -3.0       +0.3 / +0.3     -8.2 / -6.1       -10.1 / -5.3
Memory input        -6.4 / -4.0       -4.6 / -3.9     -5.8 / -3.7       -6.2 / -4.3
Partition pin                                         -10.6 / -10.6     -5.0 (1 end)
==================  ================  ==============  ================  ==============

==================  ================  ==============  ================  ==============
Setup at SS         corr_band         eco-1           naryn_corr        eco-1
==================  ================  ==============  ================  ==============
Register to reg.    +3.8 / +4.5       +3.2 / +4.6     +3.3 / +4.2       +2.2 / +3.8
Scan hop            none near         none near       none near         none near
Clock-gate enable   +8.1 / +8.1       +7.3 / +7.3     +12.0 / +12.0     +2.8 / +2.8
Memory gate enable  +12.9 (2 ends)                    none near
Port                +1.2 / +1.2       +5.7 / +5.7     +3.1 / +3.4       +2.6 / +3.3
Memory input        +9.6 / +9.6       +17.2 / +17.2   none near         none near
Partition pin                                         -17.7 / -17.7     -15.9 / -14.0
All endpoints       -3.0              -3.9            -17.7             -16.3
==================  ================  ==============  ================  ==============

The last row is the worst setup gap over all endpoints, near their limit or
not, from which eco-1 set the setup margin. In the partition it is a scan hop
with 757 ps of slack. At the top it is the path from the partition pin
``u_band1/cmd_rsp_valid`` to ``u_bridge.band_rsp_valid[1]``, with 190 ps.

Margins
-------

By eco-1's rule each margin is the worst gap of its classes, rounded up to
the next picosecond, plus one. Per class, with the worst gap in parentheses:

==================  ================  ================  ======================================
Class               corr_band         naryn_corr        Repaired to
==================  ================  ================  ======================================
Register to reg.    8 (6.05)          9 (7.97)          ``ECO_HOLD_MARGIN``
Scan hop            6 (4.44)          6 (4.80)          ``ECO_SCAN_HOLD_MARGIN``
Clock-gate enable   5 (3.58)          7 (5.03)          ``ECO_HOLD_MARGIN``
Memory gate enable  3 (1.81)          none near         ``ECO_HOLD_MARGIN``
Port                5 (3.07)          10 (8.21)         ``ECO_HOLD_MARGIN``
Memory input        8 (6.36)          7 (5.77)          ``ECO_HOLD_MARGIN`` plus the offset
Partition pin                         12 (10.58)        ``ECO_HOLD_MARGIN``
Setup, all ends     4 (3.00)          19 (17.67)        ``ECO_SETUP_MARGIN``
==================  ================  ================  ======================================

A margin covers its classes when it is at least the largest of these values.
The memory inputs are repaired to ``ECO_HOLD_MARGIN`` plus
``ECO_MEMORY_HOLD_EXTRA``.

==========================  ==========  =====  =======  ==========  ===========  =======
Margin (ps)                 corr_band   Now    Covers   naryn_corr  Now          Covers
==========================  ==========  =====  =======  ==========  ===========  =======
Scan hops                   6           6      yes      6           8            yes
Register, gate and port     8           9      yes      12          12           yes
Memory inputs               8           6      no       7           8            yes
Setup                       4           5      yes      19          18           no
==========================  ==========  =====  =======  ==========  ===========  =======

Two margins fall short. The partition's memory inputs are repaired to 6 ps
(9 ps less 3 ps) against a gap of 6.4 ps, so a memory input that the ECO
leaves just at its margin could reach sign-off 0.4 ps short of the hold
limit. At both levels of release 1.2 the worst hold endpoint at sign-off is
a memory input (``u_bank1.u_regfile/raddr_in[5]`` with 3.3 ps in the
partition, where the ECO saw no memory input under 9.2 ps, and
``g_history[0].u_bank.u_ram/wd_in[60]`` with 5.5 ps at the top). The top's
setup margin of 18 ps covers the gap of 17.7 ps, but by 0.3 ps, where the
rule asks for 1 ps.

Each margin now rests on two layouts per level, from releases 1.0 and 1.2,
so we propose the larger of eco-1's and eco-2's values for each. Only two
settings change:

==========================  ==========  ==========  ==========  ==========
Setting (ps)                corr_band   Proposed    naryn_corr  Proposed
==========================  ==========  ==========  ==========  ==========
``ECO_SETUP_MARGIN``        5           5           18          19
``ECO_SCAN_HOLD_MARGIN``    6           6           8           8
``ECO_HOLD_MARGIN``         9           9           12          12
``ECO_MEMORY_HOLD_EXTRA``   -3          -1          -4          -4
==========================  ==========  ==========  ==========  ==========

With -1 ps the partition's memory inputs are repaired to 8 ps, and the top's
stay at 8 ps, which covers its 7 ps.

Where the gaps moved
--------------------

The partition's worst memory input is the write address ``waddr_in[6]`` of
``u_bank1.u_regfile``, captured by ``wclk`` through the new write gate. The
same path in the router and in OpenROAD on sign-off's SPEF (FF, mode func,
no memory offset):

=======================================  ======  ==============
Point of the hold path (ps)              Router  Sign-off SPEF
=======================================  ======  ==============
Launch clock at ``write_addr[6]`` CLK    78.18   78.62
Data at ``waddr_in[6]``                  195.50  191.20
Capture clock at the gate's CLK          99.97   101.29
Capture clock at ``wclk``                132.36  134.52
Slack                                    10.23   3.86
=======================================  ======  ==============

Of the 6.4 ps, 4.3 ps lie in the data arrival. The router's extraction puts
10.5 fF of load on the flop's output against 9.6 fF, and the flop and the
inverter after it are slower by 2.3 and 2.1 ps. The other 2.1 ps lie in the
capture clock, and 0.8 ps of it in the gate's CLK-to-GCLK arc, which the
memory clock did not pass in release 1.0.

At the top, 71 partition-pin endpoints now lie within 100 ps of the hold
limit, against one in eco-1. Most are the fetch response data into
``u_band3``, the worst ``u_band3/fetch_rsp_data[31]`` with 72.6 ps at
sign-off and a gap of -10.6 ps, which sets the top's hold margin at exactly
its present 12 ps. At the partition's ports, where sign-off was 0.3 ps more
optimistic than the ECO in eco-1, it is now up to 3.1 ps more pessimistic,
well inside the partition's 9 ps.

Scan hops without their buffers
-------------------------------

The OpenROAD sessions give the same estimate as eco-1 of each scan hop's
hold slack in mode shift without its hold buffers. With the lower scan
margins of eco-1, far fewer hops carry buffers:

=========================================  ===========  ===============  ============  ===============
Figure                                     corr_band    corr_band        naryn_corr    naryn_corr
                                           eco-1        eco-2            eco-1         eco-2
=========================================  ===========  ===============  ============  ===============
Hops with hold buffers                     1,961        171              5,081         283
Hold buffers on them                       2,420        172              6,449         283
Would pass with no buffer at 0 ps          1,643        51               4,923         198
Would fail with no buffer                  318          120 (5.5 mean,   158           85 (3.3 mean,
                                                        46.9 worst)                    31.9 worst)
Would pass with no buffer at the margin    19 (19 ps)   1 (6 ps)         321 (19 ps)   0 (8 ps)
=========================================  ===========  ===============  ============  ===============

In the partition most of the remaining buffers are needed at 0 ps. At the
top seven in ten are there for the 8 ps margin alone.

Not measured
------------

Only final layouts were compared, not the ones that the repair acted on, and
hold at SS and setup at FF were not compared. The router's gap was not split
between its extraction and its timer, since no OpenROAD session read the
router's SPEF this time. The OpenROAD sessions in mode shift read the copies
of the SEQ libraries that eco-1 made, with the condition on the clock gates'
falling CLK-to-GCLK arc dropped. The bare-hop estimate leaves out the wire
and load change of removing a buffer. The proposed values were not tried in
a flow run.
