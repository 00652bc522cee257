Naryn-CORR chip integration
===========================

Naryn-CORR goes into the chip as one hard block, ``naryn_corr``. It is a
794.1 x 153.4 um strip that holds the four band partitions (``u_band0`` to
``u_band3``, one hardened ``corr_band`` placed four times) and, between
them, the hub with the host interface, the code tables, the dump stream and
the measurement history. The block is signed off in ASAP7 at a 1.0 GHz core
clock in two modes, ``func`` and ``shift``, at the slow (SS) and fast (FF)
corners. These notes say what the chip must give the block and what it may
rely on.

Every figure names its run: route-4 for the partition, top-5 for the top,
and "flat" for the project's flat timing and clock checks of both levels,
whose results are in the top-5 record. Both runs are the release layouts,
built from commit c71d125.

Hand-off
--------

``make handoff`` collects the views of both routed levels in
``build/handoff``, reads each view back once with the program that will use
it, and writes a manifest (``MANIFEST.rst``) with the source, run, commit and
read-back verdict of every file.

=========================================  ==========  ==========================
Item                                       corr_band   naryn_corr
=========================================  ==========  ==========================
GDS                                        yes         yes, partition merged in
LEF                                        yes         yes
Liberty, slow, typical and fast            yes         yes
Netlist of the routed layout               yes         yes
SPEF of the routed layout, SS and FF       yes         yes
SDC for ``func`` and for ``shift``         yes         yes
Hold-buffer area                           yes         yes
Skew schedule                              yes         yes, the same file
=========================================  ==========  ==========================

The chip can place the block from the top's LEF and time it from the top's
Liberty views. The views are written in ``func`` from the routed layout and
the router's own extraction, one corner at a time and without input drivers,
and the top's views time the partitions through the partition's own. They
hold no ``shift`` timing, so the chip times ``shift`` from the netlists and
SPEF of both levels with the ``shift`` SDC. Each SDC file stands alone:
every value is resolved, every object is named, and each exception keeps the
comment that gives its reason.

The read-backs compare the LEF with the GDS (outline and pins), the Liberty
views with the netlist and SPEF (setup and hold slack of every data port),
and the SDC, read with the netlist and SPEF, with the sign-off slack of each
mode. Their tolerances are in the check scripts' notes ("Check scripts",
section "Hand-off"). The skew schedule and the hold-buffer figures have no
reader.

Every read-back passed on the hand-off of route-4 and top-5, which
``make handoff`` built in the release run's clone (run record
release-1.0).

Outline and placement
---------------------

============================  ======================================  ========
Item                          Value                                   Run
============================  ======================================  ========
Die of ``naryn_corr``         794.124 x 153.360 um (121,787 um2)      top-5
Core                          791.964 x 151.200 um, 1.08 um margin    top-5
Die of ``corr_band``          121.014 x 135.000 um                    route-4
Orientation                   as delivered (R0), pins on the north    top-5
                              and south edges only
============================  ======================================  ========

The partitions stand in one row. The hub is the 259.9 um between
``u_band0`` and ``u_band3``, with 12 um gaps to its neighbours.

=========  ======================  ===========  =====
Instance   Origin (um)             Orientation  Run
=========  ======================  ===========  =====
u_band1    (1.104, 5.080)          R0           top-5
u_band0    (134.112, 5.080)        R0           top-5
u_band3    (539.058, 5.080)        MY           top-5
u_band2    (672.066, 5.080)        MY           top-5
=========  ======================  ===========  =====

The pin plan expects the host and the dump consumer, with the clock and
reset sources, on the north side, and the four ADC interfaces and the test
controller on the south side.

=====  =====================================================  ===============
Edge   Inside, along the edge                                 Ports
=====  =====================================================  ===============
North  12 um corridor with the top's buses to the end          263
       partitions, the clock trunks and the epoch and reset
       nets, and the hub's ports and port logic
South  4 um channel, rows only under the hub and under each   88
       partition's pin field for the port buffers
West   ``u_band1``, 1.1 um from the edge                      none
East   ``u_band2``, 1.0 um from the edge                      none
=====  =====================================================  ===============

Pins
~~~~

Every signal pin is a 0.024 x 0.084 um shape on M5 at the die edge, so the
chip reaches it with a vertical M5 wire from outside. Within a group the
pins stand on every second M5 track (0.096 um), and the groups stand
further apart. Coordinates are from the block's lower left corner (top-5).

============  ===========================================================  ====  =====================
Edge          Ports                                                        Pins  x (um)
============  ===========================================================  ====  =====================
north         ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``,    263   267.180 to 454.668
              ``epoch``, ``dump_*``, ``s_axi_*``
south         ``smp1_data``, ``clk_smp1``, ``rst_smp1_n``,                 20    52.428 to 88.620
              ``scan_in/out[5:9]``
south         ``smp0_data``, ``clk_smp0``, ``rst_smp0_n``,                 20    185.484 to 221.676
              ``scan_in/out[0:4]``
south         ``scan_en``, ``scan_mode``, ``scan_in/out[20:22]``           8     267.180 to 468.396
south         ``smp3_data``, ``clk_smp3``, ``rst_smp3_n``,                 20    572.460 to 608.652
              ``scan_in/out[15:19]``
south         ``smp2_data``, ``clk_smp2``, ``rst_smp2_n``,                 20    705.516 to 741.708
              ``scan_in/out[10:14]``
============  ===========================================================  ====  =====================

Each band's sample and scan pins stand right below the partition pins they
meet, so their wires cross only the south channel.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

The partitions route on M1 to M6, and their LEF blocks M1 to M6 over the
whole partition. The top routes on M2 to M7 across the whole strip and has
only M7 over the partitions. The top's LEF blocks M1 to M7 over the whole
outline (top-5's view). The chip may therefore route on M8 and M9
over the block and on nothing below M8, over the partitions or over the hub.
No chip cell goes inside the outline.

The block's parasitics were extracted with nothing above M7. We expect M8
over the block to carry the chip's supply straps. Signals that the chip
routes over the block on M8 or M9 add coupling that the block's sign-off
did not see.

Power
-----

The block has one supply, VDD at 0.7 V, and ground VSS. Its supply pins are
the top's M7 straps.

==========================  ======================================  =====
Item                        Value                                   Run
==========================  ======================================  =====
M7 straps                   147 for each rail, 0.544 um wide,       top-5
                            5.4 um pitch, y from 1.071 to
                            152.289 um
VDD strap centres           x = 2.72 + 5.4 k um, k = 0 to 146       top-5
VSS strap centres           x = 2.08 + 5.4 k um, k = 0 to 146       top-5
==========================  ======================================  =====

The chip must cross every M7 strap of a rail with its own M8 straps of that
rail at a pitch of 20 um or less along the strap, with a V7 via array at
each crossing. That is the chip grid that the specification's power section
assumes. Over the 151.2 um of a strap it takes eight M8 straps a rail.

Currents
~~~~~~~~

The currents come from sign-off's static IR analysis on the workload run
(``test=workload``, func mode, TT). A feed point's current is the sum of the
currents in the vias under it. A partition draws the current of its own
sign-off run, 24.33 mW in route-4, and the top's analysis loads it at the
centre of each of its 25 M6 supply pins, so the straps over a partition's
middle carry nearly all of it. The totals by region hold, but the share
among the straps over a partition is the model's.

==========================  =========  ===========  ============  ===============  =======
Feed points of a rail       Count      Total (mA)   Mean (mA)     Largest (mA)     Run
==========================  =========  ===========  ============  ===============  =======
Top, all M7 straps          147        189.4        1.29          24.0 VDD,        top-5
                                                                  26.2 VSS
Top, over each partition    22 or 23   34.8         1.5 to 1.6    15.5 to 24.0     top-5
                                                                  VDD, 18.2 to
                                                                  26.2 VSS
Top, over the hub           53         50.2         0.95          2.20 VDD,        top-5
                                                                  2.17 VSS
Top, over the 12 um gaps    2 or 3     0.01         0.00          0.01             top-5
Partition, M6 supply pins   25         34.8         1.39          2.62 VDD,        route-4
                                                                  2.60 VSS
==========================  =========  ===========  ============  ===============  =======

The 189.4 mA is the top's 132.6 mW at 0.7 V (top-5), partitions included.
With eight M8 straps a rail the chip feeds 1,176 crossings a rail, 0.16 mA
each on average.

Static drop
~~~~~~~~~~~

The specification allows 2% static drop on each rail (14 mV), split as 0.5%
inside a partition and 1.5% in the top, since the two add.

=======================  ============  =============  =============  ========
Level                    Share         VDD            VSS            Run
=======================  ============  =============  =============  ========
corr_band                0.5%          0.29% 2.06 mV  0.27% 1.88 mV  route-4
naryn_corr               1.5%          0.50% 3.48 mV  0.57% 3.98 mV  top-5
Sum                      2.0%          0.79% 5.54 mV  0.84% 5.86 mV  both
=======================  ============  =============  =============  ========

Both analyses hold their feed points ideal: the partition's over its 25 M6
pins a rail, the top's over the whole length of its 147 M7 straps a rail.
Any drop in the chip's own grid therefore comes on top of these figures, and
so does the drop along the top's M7 straps between two of the chip's M8
crossings, which the analysis did not model. The top's worst point is in the
hub, at x = 441.666 um and y = 81.81 um (VDD) or 81.54 um (VSS), in the 3.9
um channel of rows between the code-table memories ``g_table[2]`` and
``g_table[3]``, next to a ``clk_core`` leaf buffer. Next come the centres of
``u_band0`` and ``u_band3``, where the analysis applies their load, with
3.29 mV on VDD and 3.14 mV on VSS.

Clocks
------

================  ========  ========  ===========================================
Clock             Period    Shift     Relation at the block's pins
================  ========  ========  ===========================================
``clk_core``      1.0 ns    10 ns     reference
``clk_cfg``       2.0 ns    10 ns     ``clk_core`` divided by 2, rising edges
                                      aligned
``clk_smpk``      8.0 ns    10 ns     asynchronous to every other clock and to
                                      each other (k = 0 to 3)
================  ========  ========  ===========================================

In ``shift`` every clock runs at 10 ns, all in phase, as the scan shift
bench drives them. ``clk_core`` and ``clk_cfg`` must run while their resets
are asserted (see Resets).

Skew between clk_core and clk_cfg
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_cfg`` and ``clk_core`` are timed as synchronous, and every path
between them lies in the host bridge (``u_bridge`` and ``u_axi``). The bridge
takes a cfg request only in the core cycle that ends on a ``clk_cfg`` edge
and holds a response until a ``clk_cfg`` edge has sampled it, so beyond
these timed paths the scheme needs no margin. Skew at the pins moves every
``clk_cfg`` register against every ``clk_core`` register by the same
amount. A late ``clk_cfg`` spends the setup slack of the paths from
``clk_cfg`` to ``clk_core`` and the hold slack of the paths back. An early
one spends the other two.

We timed top-5's sign-off netlist and parasitics, with route-4's Liberty
views for the partitions and the top's constraints, in ``func`` at SS and
FF, and took the worst slack of each of the four checks between the two
clocks:

==============  ========================================  ============  =============
``clk_cfg``     Limiting check and path                   Slack SS      Slack FF
==============  ========================================  ============  =============
late            hold, core to cfg: ``core_rdata[7]``      +106.6 ps     +39.7 ps
                to ``rsp_rdata[7]``
late            setup, cfg to core: ``request`` to        +298.6 ps     +646.0 ps
                ``core_wdata[15]``
early           hold, cfg to core: ``u_axi.core_wdata``   +91.7 ps      +31.6 ps
                to ``u_bridge.core_wdata`` at FF, the
                phase mark's own path at SS
early           setup, core to cfg: ``core_state[0]``     +380.4 ps     +671.9 ps
                to ``host_state[0]``
==============  ========================================  ============  =============

The block therefore tolerates ``clk_cfg`` between 31 ps early and 39 ps late
of ``clk_core`` at its pins, set by the fast-corner hold. The slacks already
include the constraints' 10 ps hold uncertainty and 30 ps (``clk_core``) and
60 ps (``clk_cfg``) setup uncertainty, and any skew the chip leaves comes
out of the fast-corner hold margin. No scan chain crosses between the two
clocks, so the shift mode adds nothing.

Insertion delay
~~~~~~~~~~~~~~~

The port budgets below are counted from the mean clock arrival at the
block's port registers, so the chip balances its own registers at those
ports against that arrival.

=============  ===================================  ======================  ==============  ==============
Clock          Mean at port registers, SS/TT/FF     Balanced insertion      Latest sink     Skew
=============  ===================================  ======================  ==============  ==============
``clk_core``   355.8 / 265.6 / 217.2 ps (1,941      hub 356.7 ps,           449.1 ps        51.3 ps outside
               registers, port skew 21.6 ps)        partitions 352.8 to     (flat)          groups (flat)
                                                    358.3 ps (flat)
``clk_cfg``    265.0 / 196.7 / 159.9 ps (118        hub only                286.7 ps        5.4 ps (flat)
               registers, port skew 3.7 ps)                                 (flat)
``clk_smpk``   148.5 / 110.7 / 90.4 ps from the     n/a                     177.6 ps        20.8 ps (flat)
               partition's pin (64 registers,                               (flat)
               route-4)
=============  ===================================  ======================  ==============  ==============

The port-register figures of ``clk_core`` and ``clk_cfg`` are top-5's
sign-off. The sample clocks reach only the partitions, and the top adds one
clock buffer between its south pin and the partition pin right above it.

Scheduled groups
~~~~~~~~~~~~~~~~

The block clocks five groups of registers off the balanced tree (see the
specification, section "Clock tree and skew schedule"). None of them reaches
a port. At the top, the 1,941 ``clk_core`` port registers lie within 21.6 ps
of each other at SS (top-5), and in the partition its 317 ``clk_core`` port
registers lie within 11.1 ps (route-4), while the nearest group sits 43 ps
from balanced. The chip sees balanced clocks at every port and needs no
knowledge of the schedule. The schedule ships with the hand-off so that a
rebuild of either tree lands the same groups.

==============  ==========  ======  =========  ==========================================
Group           Level       Plan    Flat, SS   Crosses the block boundary
==============  ==========  ======  =========  ==========================================
bank_read       corr_band   +60     +56.6      no
state_macro     corr_band   -80     -74.1      no
code_window     corr_band   -50     -42.8      no
table_read      naryn_corr  -80     -65.8      no
cfg_boundary    naryn_corr  -100    -101.1     no, it follows ``clk_cfg`` inside the hub
==============  ==========  ======  =========  ==========================================

Offsets are in ps from the balanced registers of the group's own level, on
route-4 and top-5. Every group lands within the specification's 20 ps of its
plan, ``table_read`` with the least room (14.2 ps short).

Port budgets
------------

These are the specification's port budgets, with half a period for the
scan ports, as the block's constraints apply them. Each delay is counted
from the mean clock arrival at the block's port registers (see Insertion
delay). An input delay is the time after the clock edge by which the chip
must deliver the input, and the block uses the rest of the cycle. An output
delay is the time the block leaves to the chip before the next edge, for
its wire and its capture. Every minimum delay is zero. ``shift`` keeps each
fraction of the period at its own 10 ns. The scan chains and their clocks
are listed under Scan.

=================================  ============  ============  ============  ===============
Ports                              Clock         Fraction      ``func``      ``shift``
=================================  ============  ============  ============  ===============
``smpk_data`` in                   ``clk_smpk``  40%           3.2 ns        4.0 ns
``epoch`` in                       ``clk_core``  45%           450 ps        4.5 ns
``dump_ready`` in                  ``clk_core``  40%           400 ps        4.0 ns
``dump_valid``, ``dump_data`` out  ``clk_core``  40%           400 ps        4.0 ns
``s_axi_*`` in and out             ``clk_cfg``   50%           1.0 ns        5.0 ns
scan ports of core chains          ``clk_core``  50%           500 ps        5.0 ns
scan ports of sample chains        ``clk_smpk``  50%           4.0 ns        5.0 ns
scan ports of chain 22             ``clk_cfg``   50%           1.0 ns        5.0 ns
``scan_en``, ``scan_mode``         none          constant      0             1
``rst_*`` in                       none          asynchronous  no budget     no budget
=================================  ============  ============  ============  ===============

The block meets these with margin in top-5's sign-off. In ``func`` at SS
its worst output is ``scan_out[20]`` with +123.2 ps of setup, and its worst
input path, from ``dump_ready``, has +92.5 ps. The least hold on a port path
is +22.3 ps at FF, from ``s_axi_araddr[10]``. The raw resets are bounded
inside the block to 1 ns from the pin to their synchronizers, so the chip
needs to give them no timing.

Resets
------

All resets are active low and asserted asynchronously at the pins. Inside,
``rst_core_n`` and ``rst_cfg_n`` pass through two-stage synchronizers in
their own clocks, which have no asynchronous clear, so ``clk_core`` and
``clk_cfg`` must run during reset. A sample reset clears the ingress's own
synchronizer asynchronously and works with the ADC clock stopped.

=================  =========================================================
Reset alone        Effect
=================  =========================================================
``rst_smpk_n``     Band k's ingress restarts on bank 0. The block in
                   progress and its epoch are abandoned and the sequencer
                   returns to the idle part. Other bands and the top go on.
``rst_core_n``     Every ``clk_core`` control register resets and every
                   ingress is held in reset. The dump stream empties and
                   ``dump_valid`` is low. The AXI port stays up, and a core
                   access in flight ends with SLVERR.
``rst_cfg_n``      The AXI slave resets and takes nothing until it leaves
                   reset. A core access in flight finishes and its response
                   is dropped.
=================  =========================================================

The full rules are in the specification, section "Resets". ``rst_core_n``
and ``rst_cfg_n`` take effect within three cycles of their own clock, so
each must be held low at least that long with its clock running.

Start-up order
~~~~~~~~~~~~~~

After reset the channel macros hold unknown values, and software writes
CLEAR to each band before it programs the channels. A block that started
before that would run on those values, so we start the block in this order,
which is the order the bench uses on the reference model's cases:

1. Assert all six resets, with ``clk_core`` and ``clk_cfg`` running.
2. Release ``rst_cfg_n`` and ``rst_core_n``. The sample resets stay low,
   which holds every ingress in reset and keeps each sequencer in its idle
   part.
3. Write the code tables, then for each band CLEAR, the signal types and
   the channels.
4. Release ``rst_smp0_n`` to ``rst_smp3_n``.

=====================================================  =========================  ==========================================
Event after release                                    Count                      From
=====================================================  =========================  ==========================================
``rst_cfg_n``: AXI ready outputs rise                  after the 3rd ``clk_cfg``  specification, "Resets", and RTL (two
                                                       edge                       synchronizer stages, then the bridge's
                                                                                  empty flag)
``rst_core_n``: core control registers out of reset    3rd ``clk_core`` edge      specification, "Resets", and RTL (two
                                                                                  stages at the top and in each partition)
``rst_core_n``: bridge takes core-side accesses        at most 6 ``clk_core``     RTL (two stages, the phase register, the
                                                       cycles, then the next      mark and ``core_ready``), and an earlier
                                                       ``clk_cfg`` edge           access waits in the bridge
Both ``rst_core_n`` and ``rst_smpk_n`` high: sample 0  3rd ``clk_smpk`` edge      specification, "Samples", and RTL (the
                                                                                  ingress's two-stage reset synchronizer)
Bank 0 nearly full, idle commands held back            ``clk_smpk`` edge 907      derived: word 112 is written after
                                                                                  sample 903, one edge later
Bank 0 full                                            ``clk_smpk`` edge 1,027    derived: word 127 after sample 1,023
                                                       (8.2 us)
Cycle 0 of block 0                                     2 ``clk_core`` cycles      specification, "Order of a block"
                                                       after the full toggle
First correlation read of block 0                      cycle 9                    specification, "Block timing"
=====================================================  =========================  ==========================================

The first AXI handshake can therefore take place at the fourth ``clk_cfg``
edge after ``rst_cfg_n`` is released. The bench waits eight ``clk_core``
cycles. CLEAR takes about 70 cycles a band.

Scan
----

The block has 23 scan chains, each within one clock domain, so no chain
needs a lockup latch. Every ASAP7 scan flop has only an inverted output, so
each stage inverts, and a chain of odd length inverts from ``scan_in`` to
``scan_out``. The lengths are from the chain tracer on the sign-off
netlists of route-4 and top-5, and the scan shift bench passed on all 23
with no mismatch on the same netlists (top-5).

=================  ================================  =============  ======  =========
Chains             Flops                             Clock          Stages  Inverts
=================  ================================  =============  ======  =========
5k, 5k+1, 5k+2     ``u_bandk``, chains 0 to 2        ``clk_core``   1,338   no
5k+3               ``u_bandk``, chain 3              ``clk_core``   1,336   no
5k+4               ``u_bandk``, chain 4              ``clk_smpk``   246     no
20, 21             the top's own                     ``clk_core``   4,793   yes
22                 the top's own                     ``clk_cfg``    176     no
=================  ================================  =============  ======  =========

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and k is the band (0
to 3). The block holds 32,146 scan flops (4 x 5,596 and 9,762). At the
10 ns shift period a load through the longest chain takes 4,793 cycles, or
47.9 us.

==========  ============  ==============  ====================================
Mode        ``scan_en``   ``scan_mode``   Clocks
==========  ============  ==============  ====================================
``func``    0             0               1.0, 2.0 and 8.0 ns
``shift``   1             1               all at 10 ns, in phase
==========  ============  ==============  ====================================

``scan_en`` reaches every scan flop and every clock gate, which opens in
shift. ``scan_mode`` drives no logic in this design, since there is no
test-mode bypass to select. Both are constants in the signed-off modes, so
no timing of their transitions was checked. The shift mode is signed off
with the resets held inactive by the tester. The shift bench held them
asserted and every chain still shifted, because a chained flop resets
through its data input, which ``scan_en`` deselects.

Not delivered: test patterns, a capture mode with its constraints, fault
coverage and at-speed test. The equivalence checks compared the layouts
with the RTL only at ``scan_en`` = 0 and ``scan_mode`` = 0.

Estimates
---------

The four memories (``fakeregfile_128x64`` and ``fakeram7_64x256`` in each
partition, ``fakeram7_256x256`` and ``fakeram_256x128`` in the hub) have a
typical view only, used at SS and FF with a 10% derate, and an abstract
without layout. These figures rest on them and are estimates:

- The slack of every path into or out of a memory at either level, and so
  the reasons of the ``bank_read``, ``state_macro`` and ``table_read``
  groups.
- The power of both levels and every figure under Power (currents and
  static drop), since the memories' power is what their views and the
  assumed figures of the specification's power section state.
- The Liberty views of both levels, where a port's path passes a memory.
- DRC and LVS inside the memories, which sign-off takes as their LEF pins.

The paths that limit the skew between ``clk_core`` and ``clk_cfg`` touch no
memory, so that tolerance is not an estimate.
