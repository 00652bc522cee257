eco-1: the ECO's timing against sign-off's, and the repair margins it sets
==========================================================================

Release 1.0's ECO repaired hold to 19 ps and setup to 40 ps on top of the
design margins in the SDC (10 ps of hold uncertainty, 3% of the period for
setup, a 5% derate). Those repair margins had been found by trial. This run
measures how far the ECO's own timing lies from sign-off's on the same
routed layout, per class of path, so that each margin covers only that gap.

Method
------

``scripts/eco_correlation.tcl`` times a level's final layout as the ECO
does: the flow's libraries at the slow and fast corners in one session, one
extraction of its own read at both, the flow's SDC (scan_en free) and the
ECO's extra hold uncertainty on the memory clock pins (then +4 ps). It was
run in the router, in which the ECO runs, on the router's own database of
release 1.0's layouts (route-4, top-5); its worst slacks equal the ECO's
last report in the flow log to 0.1 ps. ``scripts/eco_correlation.py`` joins
the endpoint slacks with those that sign-off published for the same layout
and gives sign-off's slack less the ECO's. A negative figure is what sign-off
finds beyond the ECO, so it is what a repair margin has to cover.

The same script in OpenROAD, on the layout exported by the sign-off run,
gave an extraction equal to sign-off's and agreed with it to 0.1 ps in almost
every class, so the gap below lies mainly in the router's extraction. Hold
in mode shift equals hold in mode func to 0.1 ps in every class.

Gap by class
------------

Sign-off slack less the ECO's, in ps, over endpoints near their limit (hold
under 100 ps, setup under 200 ps); the most negative figure, then the first
percentile.

==================  ================  ================  ================  ================
Class               Hold, corr_band   Hold, naryn_corr  Setup, corr_band  Setup, naryn_corr
==================  ================  ================  ================  ================
Register to reg.    -7.9 / -3.4       -8.3 / -5.6       +3.2 / +4.6       +2.2 / +3.8
Scan hop            -4.5 / -2.2       -6.5 / -2.6       none near         none near
Clock-gate enable   -3.3 / -3.3       -6.2 / -6.0       +7.3 / +7.3       +2.8 / +2.8
Port                +0.3 / +0.3       -10.1 / -5.3      +5.7 / +5.7       +2.6 / +3.3
Memory input (*)    -4.6 / -3.9       -6.2 / -4.3       +17.2 / +17.2     none near
Partition pin                         -5.0 (1 end)                        -15.9 / -14.0
==================  ================  ================  ================  ================

(*) Without the release's extra 4 ps on the memory clock pins; with it,
-0.6 and -2.2 ps. Over all endpoints, near their limit or not, the worst
setup gaps are -3.9 ps in the partition and -16.3 ps at the top.

Margins
-------

Each margin is the worst gap of its class at the level, rounded up to the
next picosecond, plus one:

==========================  ============  ============  ===============
Margin (ps)                 corr_band     naryn_corr    Release 1.0
==========================  ============  ============  ===============
Scan hops                   6 (4.5)       8 (6.5)       19
Register, gate and port     9 (7.9)       12 (10.1)     19
Memory inputs               6 (4.6)       8 (6.2)       23
Setup                       5 (3.9)       18 (16.3)     40
==========================  ============  ============  ===============

The ECO now repairs hold twice in each round: first every path to the scan
margin, then, with the scan inputs' hold checks switched off, every other
path to its own margin. The memories' lower margin is an offset on their
clock pins' hold uncertainty in the ECO alone (-3 ps in the partition, -4 ps
at the top), which sign-off never sees. The router would also pad endpoints
that meet their margin narrowly, for coupling and variation. That padding is
not part of any measured gap, so the ECO asks it to repair missed endpoints
only (``ECO_HOLD_REPAIR_ARGS`` in tools/tools.mk).

Scan hops without their buffers
-------------------------------

The same run estimated each scan hop's hold slack in mode shift without the
hold buffers on it, from the buffers' delays on the path:

=====================================  ================  ================
Figure                                 corr_band         naryn_corr
=====================================  ================  ================
Hops, with hold buffers, buffers       5,591 / 1,961 /   9,759 / 5,081 /
                                       2,420             6,449
Would pass with no buffer at 0 ps      1,643             4,923
Would fail with no buffer              318 (9.9 mean,    158 (8.2 mean,
                                       44.4 worst)       56.1 worst)
Would pass with no buffer at 19 ps     19                321
=====================================  ================  ================

Most buffers on hops were there for the 19 ps margin alone. The hops that
fail bare are of two kinds. Between flops whose clocks arrive within 10 ps
of each other (194 in the partition, 96 at the top), the derate on the
unshared clock paths, the 10 ps uncertainty and the scan input's hold time
exceed the flop's clock-to-output delay by 3 to 5 ps; these need their one
buffer. The rest launch from members of an early group, ``code_window`` in
the partition and ``cfg_boundary`` at the top, clocked up to 75 ps before
the flop they feed. Scan stitching ordered the flops by place alone, so
group members and balanced flops alternated along the chains. The chains
now hold each group's members in one run, which leaves one such hop per
chain that crosses a group (runs/route-5.rst).

Not measured
------------

Only final layouts were compared, not the ones that the repair acted on.
Hold at SS and setup at FF were not compared. The bare-hop estimate leaves
out the wire and load change of removing a buffer.
