Naryn-CORR chip integration
===========================

Naryn-CORR goes into the chip as one hard block, ``naryn_corr``. It is a
781.6 x 149.85 um strip that holds the four band partitions (``u_band0`` to
``u_band3``, one hardened ``corr_band`` placed four times) and, between
them, the hub with the host interface, the code tables, the dump stream and
the measurement history. Sign-off times the block in ASAP7 at a 1.0 GHz
core clock in two modes, ``func`` and ``shift``, at the slow (SS) and fast
(FF) corners. These notes say what the chip must give the block and what it may
rely on.

These notes describe release 1.4, and every figure names its run. The
figures are those of the trial builds of release 1.4, base-3 for the
partition and base-4 for the top and the flat checks. Base-3 (commit
1e03d9f) built both levels from the RTL and signed each off with
``--record``. Its partition gave SIGNOFF PASS, but its top failed one
check, ``clocks``, because 37 of its 9,762 clock pins, all on one trimmed
leaf of ``cfg_boundary``, reached 62.3 ps of clock slew at TT against at
most 60 ps. That top was replaced. Run record base-3 gives the cause and
the change of the trim rule that it led to (see Release 1.4). Base-4
(commit 1421963) built both levels again under the new rule. The
partition's figures are base-3's, whose routed partition base-4 rebuilt
byte for byte, and the top was laid out anew. In its first sign-off run
base-4's top passed every check but one, and a second run is described
below (see Sign-off of base-4). "Flat" names the project's flat timing and
clock checks of base-4, run on the sign-off netlists and parasitics of
base-4's top and of the partition. Figures of release 1.2 (route-6 and
top-7, commit 1bf25f9), whose layouts release 1.3 kept but for its
rerouted nets, and of releases 1.1 (route-5 and top-6, commit 5c91f0e) and
1.0 (route-4 and top-5, commit c71d125) are kept where a comparison helps
or where the trial builds have no measurement, and are labelled with their
release and run.

Release 1.4
-----------

Release 1.4 has exactly the function of release 1.3 (the interface
specification, section "Releases"). A write to a band's PERF register
completes with OKAY and clears both figures, and ID reads 32'h4E43_0002.
The change now stands in the RTL, and both levels were synthesized, placed,
given their clock trees and routed anew in release 1.2's outlines. Cells
stand in new places, so every mask layer changes, the base layers included.
A chip built on release 1.2's or release 1.3's masks takes a full new set,
and release 1.3's change list does not apply to release 1.4.

The block's ports, outline, SDC and skew schedule are release 1.3's.
Against release 1.3's commit 3a866fe, the RTL differs only inside ``band_regs`` (the PERF clear)
and ``axi_regfile`` (the ID value), with no port added, removed or renamed.
The SDC of both levels is unchanged, and the skew schedule keeps its groups,
members and offsets, since only the procedures that land the groups
changed. The floorplan, power grid, pin and spare-cell scripts and the
memory clock gates are unchanged too, so the outline, the partitions'
places, the supply straps and the spare clusters are those of release 1.3
(see Outline and placement, Power and Spare cells). The pins are
placed against the new layout, though, and some of them moved (see Pins).

The layout differs from release 1.3's in the clock tree and in the repair:

- Each gated memory outside the skew groups is landed on the balanced
  registers of its own clock as a group of one, with its clock gate's delay
  as extraction gives it, and the tree stage's trial routes aim it again as
  they aim the groups.
- The tree stage's estimates follow the extraction rules, and each trimming
  step takes the buffer cell that lands its group nearest its aim. A group
  with register pins takes the SLVT buffers alone. From commit 1421963 it
  also refuses a buffer that leaves its clock pins above 78 ps of slew at
  SS, after base-3's top failed on a BUFx4f in front of 38 registers.
  Base-4's top reaches at most 47.05 ps of clock slew at TT.
- The ECO repairs the partition's memory inputs to 8 ps
  (``ECO_HOLD_MARGIN`` 9 with ``ECO_MEMORY_HOLD_EXTRA`` -1). At the top the
  setup margin is 19 ps and the hold margin 15 ps, with
  ``ECO_MEMORY_HOLD_EXTRA`` -7, which keeps the top's memory inputs at 8 ps.

On sign-off's extraction, flat, every gated memory outside the groups now
lands within 6.6 ps of its clock's balanced registers, and every group
within 7.1 ps of its plan (base-4). Release 1.3 kept release 1.2's clock
tree, which had lifted these memories on the placement estimate alone:

================================  ========  ==============  ==============
Clock pins (ps)                   Aim       Release 1.3     base-4
================================  ========  ==============  ==============
Sample banks, read (clk_core)     balanced  +42 to +57      -0.6 to 0.0
Sample banks, write (clk_smp)     balanced  about +60       -2.5 to +0.1
History banks (clk_core)          balanced  +31 to +33      +1.3 to +6.6
``bank_read``                     +60       +53.7           +55.2
``state_macro``                   -80       -79.9           -75.3
``code_window``                   -50       -43.9           -49.1
``table_read``                    -80       -69.5           -72.9
``cfg_boundary``                  -100      -94.2           -104.1
================================  ========  ==============  ==============

A memory counts from its own clock's balanced registers at its level, and
a group from its level's balanced ``clk_core`` registers. Release 1.3's
memory landings are release 1.2's (run record base-1), and its group
landings those of run eco-metal-1.

The netlists, the SPEF, the timing views, the LEF and the GDS of both
levels are all new, and the chip must take every one of them again.

Sign-off of base-4
~~~~~~~~~~~~~~~~~~

Base-4's top was signed off twice with ``--record``, both times on the same
layout (final DEF SHA-256 3e7f007633f4...). The first run passed every
check but ``levels``:

::

  FAIL  levels       0 of 1 items passed, 0 s
          fail corr_band: no run of its own has judged this GDS; see 'signoff help levels'

The partition's sign-off run on disk was base-3's, which had judged
base-3's GDS. Base-4 rebuilt the same routed partition (DEF SHA-256
7e234a57be82...) but wrote a GDS with other bytes, so the top's power check
counted the top's own cells alone (13.23 mW), and its static IR analysis
was loaded with that power only. We use neither figure. The partition was
then signed off again on base-4's GDS, with SIGNOFF PASS and the same
16.35 mW as in base-3, and the top's second run on the unchanged layout gave
SIGNOFF PASS, 29 checks passed and five not applicable.

==============================  ==================  ==================
Top sign-off of base-4          First run           Second run
==============================  ==================  ==================
``levels``                      fail                pass
Power, TT, steady state         13.23 mW, top only  78.63 mW
Verdict                         SIGNOFF FAIL        SIGNOFF PASS
==============================  ==================  ==================

In both runs every check item outside ``levels``, ``power`` and ``goals``
reads the same, including timing, clocks, routing, DRC, LVS and the grid.
Power, currents and static drop in these notes come from the second run,
and every other top figure from the first.

Release 1.3
-----------

Release 1.3 (commit 3a866fe) brought the PERF write and the new ID as a
metal-only ECO of release 1.2. It used eight spare cells and routed 26 nets
again in the partition, routed four nets again at the top, and changed
only M2 to M7 and V1 to V6 (run record eco-metal-1). Its change list below
applies only to chips built on release 1.2's base layers.

Change list
~~~~~~~~~~~

This is what the mask shop and the chip team got for release 1.3. It was
generated by ``scripts/eco_change_list.py`` from run eco-metal-1's
used-spare listings, changed nets and GDS XOR reports, and release 1.3's
hand-off held the same list as ``change_list.rst``.

corr_band
^^^^^^^^^

8 spare cells take a function:

================  =======  ===================  ============================================  =========================================================================
Spare             Cluster  Cell                 Function                                      Nets
================  =======  ===================  ============================================  =========================================================================
spare_5_4_inv0    5_4      INVx1_ASAP7_75t_L    Y = !A                                        A=eco_perf_load Y=eco_perf_keep
spare_5_4_nor20   5_4      NOR2x1_ASAP7_75t_L   Y = !(A | B)                                  A=_02635_ B=eco_perf_load Y=eco_busy_data0
spare_6_3_aoi220  6_3      AOI22x1_ASAP7_75t_L  Y = !(A1 & A2 | B1 & B2), B1 and B2 tied low  A1=_02196_ A2=net2595 B1=spare_6_3_lo4 B2=spare_6_3_lo1 Y=eco_error_index
spare_6_3_nand20  6_3      NAND2x1_ASAP7_75t_L  Y = !(A & B)                                  A=_07847_ B=_07846_ Y=eco_control_n
spare_6_3_nand21  6_3      NAND2x1_ASAP7_75t_L  Y = !(A & B)                                  A=eco_control_write B=eco_index_odd Y=eco_perf_write_odd_n
spare_6_3_nor20   6_3      NOR2x1_ASAP7_75t_L   Y = !(A | B)                                  A=eco_control_n B=_02040_ Y=eco_control_write
spare_6_3_nor21   6_3      NOR2x1_ASAP7_75t_L   Y = !(A | B)                                  A=_02195_ B=_07132_ Y=eco_index_odd
spare_6_3_oai210  6_3      OAI21x1_ASAP7_75t_L  Y = !((A1 | A2) & B)                          A1=eco_perf_write_odd_n A2=net2595 B=net2478 Y=eco_perf_load
================  =======  ===================  ============================================  =========================================================================

26 nets are routed again, each as a whole:

``_02040_`` ``_02195_`` ``_02196_`` ``_02635_`` ``_07132_`` ``_07846_`` ``_07847_`` ``_08757_`` ``eco_busy_data0`` ``eco_control_n`` ``eco_control_write`` ``eco_error_index`` ``eco_index_odd`` ``eco_perf_keep`` ``eco_perf_load`` ``eco_perf_write_odd_n`` ``net2476`` ``net2478`` ``net2485`` ``net2595`` ``spare_5_4_lo1`` ``spare_5_4_lo2`` ``spare_6_3_lo1`` ``spare_6_3_lo2`` ``spare_6_3_lo3`` ``spare_6_3_lo4``

10 GDS layers differ from release 1.2's:

=====  ====  ========  ==============
Layer  GDS   Class     XOR area (um2)
=====  ====  ========  ==============
M2     20/0  back-end  1.240974
V1     21/0  back-end  0.057672
V2     25/0  back-end  0.127008
M3     30/0  back-end  3.393180
V3     35/0  back-end  0.081648
M4     40/0  back-end  3.646080
V4     45/0  back-end  0.050688
M5     50/0  back-end  3.670464
V5     55/0  back-end  0.038400
M6     60/0  back-end  3.137024
=====  ====  ========  ==============

GDS XOR PASS: front-end layers unchanged; changed: M2 (1.24097 um2), V1 (0.057672 um2), V2 (0.127008 um2), M3 (3.39318 um2), V3 (0.081648 um2), M4 (3.64608 um2), V4 (0.050688 um2), M5 (3.67046 um2), V5 (0.0384 um2), M6 (3.13702 um2)

naryn_corr
^^^^^^^^^^

No spare cell is used.

4 nets are routed again, each as a whole:

``_01199_`` ``_01200_`` ``_18790_`` ``_18791_``

12 GDS layers differ from release 1.2's:

=====  ====  ========  ==============
Layer  GDS   Class     XOR area (um2)
=====  ====  ========  ==============
M2     20/0  back-end  4.977342
V1     21/0  back-end  0.230688
V2     25/0  back-end  0.512568
M3     30/0  back-end  14.128596
V3     35/0  back-end  0.330912
M4     40/0  back-end  14.618592
V4     45/0  back-end  0.206208
M5     50/0  back-end  16.831344
V5     55/0  back-end  0.159744
M6     60/0  back-end  12.572608
V6     65/0  back-end  0.002048
M7     70/0  back-end  0.100032
=====  ====  ========  ==============

GDS XOR PASS: front-end layers unchanged; changed: M2 (4.97734 um2), V1 (0.230688 um2), V2 (0.512568 um2), M3 (14.1286 um2), V3 (0.330912 um2), M4 (14.6186 um2), V4 (0.206208 um2), M5 (16.8313 um2), V5 (0.159744 um2), M6 (12.5726 um2), V6 (0.002048 um2), M7 (0.100032 um2)

In the partition, the GDS XOR was taken of the partition's GDS, and at the
top of the whole block with the four patched partitions in it. Every
changed net is routed again as a whole, so a net that only gained or lost a
pin (for example the core reset's buffered nets ``net2476``, ``net2478`` and
``net2485``) has new wires along its whole length. Every other net's wires
are release 1.2's to the nanometre.

The used spares kept their names and stayed under dont_touch. The other
spares stayed as they were, with tied inputs and open outputs: 806 in each
partition (1.98% of its cell area, every register within 13.4 um of a
cluster) and all 1,224 of the top (run eco-metal-1). In release 1.4 every
spare is unused again (see Spare cells).

Hand-off
--------

``make handoff`` collects the views of both routed levels in
``build/handoff``, reads each view back once with the program that will use
it, and writes a manifest (``MANIFEST.rst``) that names the release and
gives the source, run, commit and read-back verdict of every file. Release
1.4's hand-off will be built by ``make handoff`` in the release run's clean
clone, from that run's routed layouts and sign-off runs. It has no change
list and no list of used spares, since release 1.4 uses no spare.

====================================  ==========  ========================
Item                                  corr_band   naryn_corr
====================================  ==========  ========================
GDS                                   yes         yes, partition merged in
LEF                                   yes         yes
Liberty, slow, typical and fast       yes         yes
Netlist of the routed layout          yes         yes
SPEF of the routed layout, SS and FF  yes         yes
SDC for each mode and corner          yes         yes
Hold-buffer area                      yes         yes
Spare-cell listing                    yes         yes
Skew schedule                         yes         yes, the same file
====================================  ==========  ========================

The chip can place the block from the top's LEF and time it from the top's
Liberty views. The views are written in ``func`` from the routed layout and
the router's own extraction, one corner at a time and without input drivers,
and the top's views time the partitions through the partition's own. They
hold no ``shift`` timing, so the chip times ``shift`` from the netlists and
SPEF of both levels with the ``shift`` SDC.

Each mode has one SDC for each corner, ``LEVEL.MODE.CORNER.sdc`` (for
example ``naryn_corr.func.FF.sdc``). Each file stands alone: every value is
resolved, every object is named, and each exception keeps the comment that
gives its reason. The port budgets count from the register nearest the mean
arrival of their clock (see Insertion delay), and that register changes from
corner to corner. Each file names the register that sign-off used at its
corner, so the files of one mode differ only there. In release 1.2's
hand-off that was 18 budget lines of ``clk_core`` and ``clk_cfg`` at the top
and 14 of ``clk_core`` and ``clk_smp`` in the partition. The top's sample
ports have no reference register, since no register of the top is on a
sample clock. The chip must time each corner with its own file, as a
multi-mode, multi-corner flow binds one constraint set to each analysis
view. TT is timed with the SS SPEF, because sign-off extracts one set of RC
for every corner.

The read-backs compare the LEF with the GDS (outline and pins), the Liberty
views with the netlist and SPEF (setup and hold slack of every data port),
and each SDC, read with the netlist and SPEF of its corner, with the
sign-off setup and hold slack of its mode and corner. Their tolerances are
in the check scripts' notes ("Check scripts", section "Hand-off"). The skew
schedule, the hold-buffer figures and the spare-cell listing have no reader.

Release 1.4's hand-off was built by ``make handoff`` in the release run's
clone at commit d1e1ec7 (run record release-1.4), and every read-back
passed: the LEF against the GDS at both levels, the Liberty views within
7.01 ps of the netlist and SPEF in the partition and 8.89 ps at the top, and
each mode's and corner's SDC within 0.0005 ps of sign-off.

Each corner's view is written in a session that loads that corner alone, so
the fast view carries the fast corner's delays. In release 1.2's hand-off
(route-6 and top-7) ``res_valid`` of the partition had a clock-to-output of
about 190 ps at the table's least load in the fast view against about
340 ps in the slow one.

The SDC files are resolved for each corner because sign-off picks the
reference registers again at each corner. Release 1.1's hand-off (route-5
and top-6, commit dc13bc1) had one SDC for each mode, with the slow
corner's registers, and read with the netlist and the FF parasitics the
top's ``func`` file gave -0.5 ps of hold where sign-off found +4.3 ps. The
read-back now fails on any slack whose sign differs from sign-off's, and it
fails at both levels on the files of dc13bc1.

Outline and placement
---------------------

============================  ======================================  ========
Item                          Value                                   Run
============================  ======================================  ========
Die of ``naryn_corr``         781.596 x 149.850 um (117,122 um2)      base-4
Core                          779.436 x 147.690 um, 1.08 um margin    base-4
Die of ``corr_band``          117.882 x 131.490 um (15,500.3 um2)     base-3
Orientation                   as delivered (R0), pins on the north    base-4
                              and south edges only
============================  ======================================  ========

The outline and the partitions' places are those of releases 1.1 to 1.3.
Release 1.0's block was 794.124 x 153.360 um (121,787 um2), with partitions
of 121.014 x 135.000 um. The partitions stand in one row above the 4 um
south channel. The hub is the 259.9 um between ``u_band0`` and ``u_band3``,
with 12 um gaps to its neighbours.

=========  ======================================  ===========
Instance   Place, west to east                     Orientation
=========  ======================================  ===========
u_band1    west end of the core                    R0
u_band0    12 um east of ``u_band1``               R0
u_band3    12 um east of the hub                   MY
u_band2    12 um east of ``u_band3``, at the east  MY
           end of the core
=========  ======================================  ===========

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
further apart. The pins are placed by query against the partitions and the
hub, so a new layout of either moves them even where the outline stays.
Base-4 placed every pin where base-3 had placed it. Its north pins span the
same stretch as in top-7. Each band's south group ends 2.5 um shorter on its
side toward the hub (``u_band1``'s at 87.756 um, where top-7's ended at
90.252 um), and the test controller's group reaches 5.4 um further east.
The pins were not compared with release 1.2's one by one, so a chip
floorplan made against release 1.2's or 1.3's pins must be checked against
release 1.4's LEF. The x column gives the pin centres from the block's lower
left corner (base-4). The top's LEF in the hand-off holds every pin.

============  ===========================================================  ====  =====================
Edge          Ports                                                        Pins  x (um)
============  ===========================================================  ====  =====================
north         ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``,    263   261.036 to 520.716
              ``epoch``, ``dump_*``, ``s_axi_*``
south         ``smp1_data``, ``clk_smp1``, ``rst_smp1_n``,                 20    55.500 to 87.756
              ``scan_in/out[5:9]``
south         ``smp0_data``, ``clk_smp0``, ``rst_smp0_n``,                 20    185.388 to 217.644
              ``scan_in/out[0:4]``
south         ``scan_en``, ``scan_mode``, ``scan_in/out[20:22]``           8     260.940 to 520.716
south         ``smp3_data``, ``clk_smp3``, ``rst_smp3_n``,                 20    563.916 to 596.172
              ``scan_in/out[15:19]``
south         ``smp2_data``, ``clk_smp2``, ``rst_smp2_n``,                 20    693.804 to 726.060
              ``scan_in/out[10:14]``
============  ===========================================================  ====  =====================

The north pins stand over the hub, as do the eight south pins of the test
controller. Each band's sample and scan pins stand within 0.05 um of the
partition pins they meet (base-4), so their wires cross only the south
channel.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

The partitions route on M1 to M6, and their LEF blocks M1 to M6 over the
whole partition. The top routes on M2 to M7 across the whole strip and has
only M7 over the partitions. In base-4 no signal wire of the top lies over
a partition beyond the M5 wire ends on the partition pins at its edge,
which reach 0.042 um inside. The top's LEF blocks M1 to M7 over the whole
outline (top-6's view, as the top's views were not written again in top-7,
base-3 or base-4). The chip may therefore route on M8 and M9 over the block
and on nothing below M8, over the partitions or over the hub. No chip cell
goes inside the outline.

The block's parasitics were extracted with nothing above M7. We expect M8
over the block to carry the chip's supply straps. Signals that the chip
routes over the block on M8 or M9 add coupling that the block's sign-off
did not see.

Power
-----

The block has one supply, VDD at 0.7 V, and ground VSS. Its supply pins are
the top's M7 straps.

Sign-off counts power over the steady state of the workload run
(``test=workload``, ``func`` mode, TT), from the start of the first block of
any band to the end of the last one, 62,694 to 110,265 ns of the run. Every
power and current figure below is counted over that window. The goal is at
most 96.77 mW there, 30% below release 1.1's 138.25 mW on the same window
(run power-3), and base-4's top draws 78.63 mW in its second sign-off run
(see Sign-off of base-4). The average over the whole run, which spends
about half its time in host setup over AXI, was not measured in base-4
(run power-4 gives release 1.2's).

==========================  ======================================  ======
Item                        Value                                   Run
==========================  ======================================  ======
M7 straps                   145 for each rail, 0.544 um wide,       base-4
                            5.4 um pitch, y from 1.071 to
                            148.779 um
VDD strap centres           x = 2.72 + 5.4 k um, k = 0 to 144       base-4
VSS strap centres           x = 2.08 + 5.4 k um, k = 0 to 144       base-4
==========================  ======================================  ======

The chip must cross every M7 strap of a rail with its own M8 straps of that
rail at a pitch of 20 um or less along the strap, with a V7 via array at
each crossing. That is the chip grid that the specification's power section
assumes. Over the 147.7 um of a strap it takes eight M8 straps a rail.
Release 1.0's strip had 147 straps a rail, 151.2 um long.

Currents
~~~~~~~~

The currents come from sign-off's static IR analysis on the workload's
steady state, at the top from base-4's second sign-off run. A feed point's
current is the sum of the currents in the vias under it. A partition draws
the current of its own sign-off run, 16.35 mW in base-3, and the top's
analysis loads it at the centre of each of its 24 M6 supply pins, so the
straps over a partition's middle carry nearly all of it. The totals by
region hold, but the share among the straps over a partition is the
model's.

==========================  =========  ===========  ============  ===============  =======
Feed points of a rail       Count      Total (mA)   Mean (mA)     Largest (mA)     Run
==========================  =========  ===========  ============  ===============  =======
Top, all M7 straps          145        112.3        0.77          16.5 VDD,        base-4
                                                                  14.7 VSS
Top, over each partition    21 or 22   23.4 to      1.06 to 1.12  11.8 to 16.5     base-4
                                       23.5                       VDD, 13.6 to
                                                                  14.7 VSS
Top, over the hub           53         18.63        0.35          0.86 VDD,        base-4
                                                                  0.90 VSS
Top, over the 12 um gaps    2 or 3     0.02 or      0.00          0.01             base-4
                                       less
Partition, M6 supply pins   24         23.4         0.97          2.12 VDD,        base-3
                                                                  2.11 VSS
==========================  =========  ===========  ============  ===============  =======

The hub's straps include the 12 um gaps on either side of the hub, and the
gaps in the table are the two between ``u_band1`` and ``u_band0`` and
between ``u_band3`` and ``u_band2``. The 112.3 mA is the top's 78.63 mW at
0.7 V (base-4), partitions included. Release 1.1 drew 197.5 mA on the same
window (138.25 mW, run power-3), and about half of that went into the
memories' clock pins, which the memories' typical-only views charge on every
edge that reaches them (specification, section "Workload power"). With the
gates a memory's clock pin sees only the edges on which it is enabled. Run
power-4 breaks release 1.2's figure down by line. With eight M8 straps a
rail the chip feeds 1,160 crossings a rail, 0.10 mA each on average.

Static drop
~~~~~~~~~~~

The specification allows 2% static drop on each rail (14 mV), split as 0.5%
inside a partition and 1.5% in the top, since the two add.

=======================  ============  ===============  ===============  ==============
Level                    Share         VDD              VSS              Run
=======================  ============  ===============  ===============  ==============
corr_band                0.5%          0.261% 1.829 mV  0.268% 1.874 mV  base-3
naryn_corr               1.5%          0.330% 2.307 mV  0.297% 2.080 mV  base-4
Sum                      2.0%          0.591% 4.136 mV  0.565% 3.954 mV  base-3, base-4
=======================  ============  ===============  ===============  ==============

Release 1.2's sums were 0.594% (4.160 mV) on VDD and 0.598% (4.187 mV) on
VSS (route-6 and top-7), and release 1.1's 0.71% (4.98 mV) and 0.68%
(4.73 mV) over the whole workload run (route-5 and top-6). The partition's
worst points lie at its own clock buffers, the clk_core root buffer on VSS
(x = 66.7 um, y = 91.3 um in the partition) and a clk_core tree buffer on
VDD (x = 35.7 um, y = 18.6 um).

Both analyses hold their feed points ideal: the partition's over its 24 M6
pins a rail, the top's over the whole length of its 145 M7 straps a rail.
Any drop in the chip's own grid therefore comes on top of these figures, and
so does the drop along the top's M7 straps between two of the chip's M8
crossings, which the analysis did not model. In base-4 the top's worst
points lie in the hub, in the north corridor where the first clock trunk
buffers of the four partitions stand. On VDD it is 2.31 mV at x = 393.8 um
and y = 142.8 um, beside those buffers, and on VSS 2.08 mV at x = 393.9 um
and y = 142.6 um, at the trunk buffer that feeds ``u_band2``. The centres
of the partitions, where the analysis applies their load, have 1.36 to
2.24 mV on VDD and 1.81 to 2.02 mV on VSS, the most at ``u_band1``
(x = 60.045 um). In top-7 those centres were the worst points, with
2.28 mV on VDD and 2.06 mV on VSS at ``u_band1``.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each clock pin of the block's 24 memories, 32 pins in all, sits behind a
clock gate of its own, which passes an edge only when that memory's own
enable asks for it (specification, section "Memory clock gating"). The gates
and their enables lie wholly inside the block and need nothing from the
chip. The memory gate check, run flat on base-4's sign-off netlists and
parasitics, found every memory clock pin behind its own gate and at least
209.9 ps of setup at SS and 109.4 ps of hold at FF on the enables. The
memories outside the skew groups land within 6.6 ps of their clock's
balanced registers (see Release 1.4).

For the chip the gates change two things. The block draws 43% less on the
workload than release 1.1 (78.63 mW in base-4 against 138.25 mW in run
power-3), and the currents above are lower by as much. The gates take
``scan_en`` on their test enable, so in shift every memory is clocked on
every edge, as before (see Scan). No power figure was measured in shift.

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

This tolerance was last measured on release 1.2. Neither base-3 nor base-4
measured it again, although base-4's clock tree is new. We timed top-7's
sign-off netlist and parasitics, with route-6's Liberty views for the
partitions and the top's constraints, in ``func`` at SS and FF, and took
the worst slack of each of the four checks between the two clocks:

==============  ========================================  ============  =============
``clk_cfg``     Limiting check and path                   Slack SS      Slack FF
==============  ========================================  ============  =============
late            hold, core to cfg: ``core_rdata[14]`` to  +47.5 ps      +11.9 ps
                ``rsp_rdata[14]`` at FF, bit 16 at SS
late            setup, cfg to core: ``request`` to        +334.4 ps     +657.6 ps
                ``core_state[2]`` at SS, bit 0 at FF
early           hold, cfg to core: ``u_axi.core_wdata``   +45.1 ps      +12.0 ps
                to ``u_bridge.core_wdata``, bit 11 at
                FF, ``core_addr[8]`` at SS
early           setup, core to cfg: ``core_state[1]``     +395.2 ps     +674.8 ps
                to ``host_state[0]``
==============  ========================================  ============  =============

Release 1.2 therefore tolerated ``clk_cfg`` up to 11 ps early or late of
``clk_core`` at its pins, set by the fast-corner hold. Release 1.1 tolerated
10 ps early and 20 ps late (top-6), and release 1.0 31 ps early and 39 ps
late (top-5). On the late side the limiting path lost 26.5 ps at FF inside
the block in top-7, as its ``rsp_rdata`` register took ``clk_cfg`` that
much later than its ``core_rdata`` register took ``clk_core``. The slacks
include the constraints' 10 ps hold uncertainty and 30 ps (``clk_core``)
and 60 ps (``clk_cfg``) setup uncertainty, and any skew the chip leaves
comes out of the fast-corner hold margin. No scan chain crosses between the
two clocks, so the shift mode adds nothing.

Insertion delay
~~~~~~~~~~~~~~~

The port budgets below are counted from the mean clock arrival over all
registers of each clock, the top's own for ``clk_core`` and ``clk_cfg`` and
the partition's for the sample clocks, not only over those at the ports.
The constraints take the register nearest that mean as the reference of
each budget, and the registers at the ports lie close to it. The chip
balances its own registers at those ports against that arrival.

=============  ===================================  ======================  ==============  ==============
Clock          Mean arrival, SS/TT/FF               Balanced insertion      Latest sink     Skew
=============  ===================================  ======================  ==============  ==============
``clk_core``   366.6 / 271.0 / 219.1 ps (9,586      hub 367.6 ps,           489.3 ps        56.8 ps outside
               registers, the 1,941 at ports        partitions 376.5 to     (flat)          groups (flat)
               within 16.7 ps)                      389.1 ps (flat)
``clk_cfg``    266.4 / 197.9 / 161.1 ps (176        hub only                289.0 ps        6.8 ps (flat)
               registers, the 118 at ports                                  (flat)
               within 4.1 ps)
``clk_smpk``   150.5 / 110.0 / 89.0 ps from the     n/a                     166.3 ps        9.1 ps (flat)
               partition's pin (248 registers,                              (flat)
               the 64 at ports within 3.9 ps)
=============  ===================================  ======================  ==============  ==============

The mean arrivals are those of the sign-off runs, base-4's top for
``clk_core`` and ``clk_cfg`` and base-3's partition for the sample clocks,
and the columns marked flat are base-4's. The spread at the ports is the
largest offset from the mean at any corner. Against release 1.2 (377.5 ps
and 283.7 ps at SS, top-7), ``clk_core`` arrives 10.9 ps earlier and
``clk_cfg`` 17.3 ps earlier, so a chip balanced to release 1.2 or 1.3
should move its port registers' clocks by as much. The sample clocks arrive
9.3 ps later at SS than in route-6. They reach only the partitions, and the
top adds one clock buffer between its south pin and the partition pin right
above it.

Scheduled groups
~~~~~~~~~~~~~~~~

The block clocks five groups of registers off the balanced tree (see the
specification, section "Clock tree and skew schedule"). None of them reaches
a port. At the top, the 1,941 ``clk_core`` port registers lie within 13.6 ps
of the mean at SS (base-4), and in the partition its 317 ``clk_core`` port
registers lie within 18.3 ps (base-3), while the nearest group sits 49 ps
from balanced. The chip sees balanced clocks at every port and needs no
knowledge of the schedule. The schedule ships with the hand-off so that a
rebuild of either tree lands the same groups.

==============  ==========  ======  =========  ==========================================
Group           Level       Plan    Flat, SS   Crosses the block boundary
==============  ==========  ======  =========  ==========================================
bank_read       corr_band   +60     +55.2      no
state_macro     corr_band   -80     -75.3      no
code_window     corr_band   -50     -49.1      no
table_read      naryn_corr  -80     -72.9      no
cfg_boundary    naryn_corr  -100    -104.1     no, it follows ``clk_cfg`` inside the hub
==============  ==========  ======  =========  ==========================================

Offsets are in ps from the balanced registers of the group's own level,
taken flat on base-4, and each partition's groups land on the same offsets
in all four instances. In ``state_macro`` and ``table_read`` the memories'
clock pins are reached through their clock gates, and ``state_macro``'s two
memories land at -80.4 and -70.2 ps, which average -75.3 ps. Every group
lands within 7.1 ps of its plan, inside the specification's 20 ps.
``table_read`` lands farthest from it, 7.1 ps short, where it had landed
10.5 ps short in release 1.2 (top-7). ``cfg_boundary`` lands 4.1 ps beyond
its plan.

Port budgets
------------

These are the specification's port budgets, with half a period for the
scan ports, as the block's constraints apply them. Each delay is counted
from the mean clock arrival of its clock (see Insertion delay). An input
delay is the time after the clock edge by which the chip must deliver the
input, and the block uses the rest of the cycle. An output delay is the
time the block leaves to the chip before the next edge, for its wire and
its capture. Every minimum delay is zero. ``shift`` keeps each fraction of
the period at its own 10 ns. The scan chains and their clocks are listed
under Scan.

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

The block meets these in base-4's top sign-off (see Sign-off of base-4).
In ``func`` at SS its worst output is ``scan_out[8]`` with +129.5 ps of
setup, and its worst input path, from ``dump_ready`` to a clock gate's
enable, has +133.1 ps. Hold is least on the scan inputs of the
partitions. At FF in both modes, ``scan_in[12]`` has +7.3 ps into
``u_band2``'s chain 2, ``scan_in[13]`` +8.3 ps into its chain 3 and
``scan_in[6]`` +8.7 ps into ``u_band1``'s chain 1. Release 1.2's least hold
on a port path was +8.7 ps (``scan_in[13]``, top-7). Every other input has
at least +10.8 ps at FF (``scan_in[11]``, into ``u_band2``'s chain 1), and
every output at least +53.3 ps (``dump_data[126]``). Both already include
the constraints' 10 ps hold uncertainty, and any further early skew that the
chip leaves on these inputs comes out of them. The hand-off's SDC files for
each corner are read back against sign-off's slack (see Hand-off). The raw
resets are bounded inside the block to 1 ns from the pin to their
synchronizers, so the chip needs to give them no timing.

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
                   ``dump_valid`` is low. The AXI port stays up. A core
                   access that the core side has taken when the reset takes
                   effect ends with SLVERR after the reset. One that the
                   slave holds without having passed it on, or accepts
                   during the reset, waits and is served after the reset.
``rst_cfg_n``      The AXI slave resets and takes nothing until it leaves
                   reset. A core access in flight finishes and its response
                   is dropped. An access not answered when ``rst_cfg_n`` is
                   asserted gets no response, and a write among them may or
                   may not take effect.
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
netlists of base-4's top and of the partition, and are the same as in
releases 1.1 and 1.2. The scan shift bench passed with no mismatch on the
partition's five chains alone (base-3) and on all 23 chains of the block
(base-4).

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
shift. That includes the memories' clock gates, so in shift every memory is
clocked on every edge, as it was before the gates. The chain tracer found
632 gates on ``scan_en`` in each partition and 1,533 in the top (base-4).
``scan_mode`` drives no logic in this design, since there is no test-mode
bypass to select. Both are constants in the signed-off modes, so
no timing of their transitions was checked. The shift mode is signed off
with the resets held inactive by the tester. The shift bench held them
asserted and every chain still shifted, because a chained flop resets
through its data input, which ``scan_en`` deselects.

Not delivered: test patterns, a capture mode with its constraints, fault
coverage and at-speed test. The equivalence checks compared the layouts
with the RTL only at ``scan_en`` = 0 and ``scan_mode`` = 0.

Spare cells
-----------

Both levels carry clusters of spare cells for a later metal-only fix
inside the block, 37 clusters of 22 cells in each partition and 68 of 18
cells in the top.

===================  ===========  ===========  ==============  ==============
Level                Spare cells  Area (um2)   Share of cells  Run
===================  ===========  ===========  ==============  ==============
``corr_band``, each  814          86.85        2.01%           base-3
``naryn_corr``, own  1,224        139.79       2.13%           base-4
Whole block          4,480        487.19                       base-3, base-4
===================  ===========  ===========  ==============  ==============

The share is taken of the level's standard-cell area. Every spare input is
tied low by a tie cell of its cluster and every output is left open, so the
spares take no part in the block's function or timing. They are LVT cells,
named ``spare_<row>_<column>_*``, kept under dont_touch and fixed in place,
and they appear in the netlists, the GDS and LVS like any other cell. A
chip flow that removes unloaded cells must be told to keep them. The spare
flops are plain flops and belong to no scan chain. Each level's listing,
with every spare's master, origin, orientation and cluster, is
``spares.tsv`` in that level's folder of the hand-off, and ``make signoff``
writes the same listing to ``build/spares/<level>.tsv``.
The mix, the grid and the checks are in the specification, section "Spare
cells".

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
- The saving of the memory clock gates, which rests on the memories' views
  charging clock-pin power on every edge that reaches the pin. A memory
  that gates its clock inside saves less.
- The Liberty views of both levels, where a port's path passes a memory.
- DRC and LVS inside the memories, which sign-off takes as their LEF pins.

The paths that limit the skew between ``clk_core`` and ``clk_cfg`` touch no
memory, so that tolerance is not an estimate.
