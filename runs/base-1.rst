base-1: release 1.3's function laid out anew, and where the clocks land
=======================================================================

Release 1.4 puts release 1.3's function (the PERF write and ID
32'h4E43_0002) into ``rtl/`` and ``tb/`` and lays both levels out again in
release 1.2's outlines. This run is the first layout of that RTL and the
trial of the first change to the tree stage: the gated memories outside the
skew groups are landed on their clock's balanced registers as groups of
one, and the trial routes aim them again as they aim the groups. It ran on
the commits up to 1c3686a, with the ECO margins of a425a51. The sign-off
figures below come from ``signoff run --only slack`` on each level, and the
landings from ``check_memory_gates.tcl`` and ``check_clocks.tcl`` on those
runs' netlists and parasitics, flat for the top.

First route
-----------

The partition, built first with the tree stage of release 1.2 on the new
netlist, stopped in global routing with 6 gcell edges one track over the
adjusted capacity at (43.3 to 46.7, 24.5) um, each with free tracks, where
the flow allows 4::

  [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
  global route: 6 gcell edges over capacity

With the memories landed by the new tree stage the same netlist routed with
no edge over the limit, and the later trees of this release did too. The
spot was not studied further.

Memories
--------

On sign-off's extraction every gated memory outside the groups now lands
within 14 ps of its clock's balanced registers, where release 1.2 left them
31 to 60 ps late:

================================  ==================  ==================
Memory clock pins (ps)            Release 1.2         base-1
================================  ==================  ==================
Sample banks, read (clk_core)     +42 to +57          -4.7 and +6.8
Sample banks, write (clk_smp)     about +60           -0.2 to +13.6
History banks (clk_core)          +31 to +33          -5.3 to -2.9
================================  ==================  ==================

Groups
------

The partition's groups landed within 6.1 ps of plan (``bank_read`` +53.9,
``state_macro`` -80.0, ``code_window`` -50.0 ps). At the top, the trial
route had left both groups within 8 ps of plan, but flat on sign-off's
extraction ``table_read`` landed at -65.3 ps and ``cfg_boundary`` at
-87.1 ps, 14.7 and 12.9 ps from plan.

Cause
-----

The trial route's estimate and the routed layout's extraction disagree at
the top. We loaded the top's global-route database in the router and
measured the groups three ways, at SS:

===============================  ==============  ============  ==============
Parasitics                       Hub registers   table_read    cfg_boundary
===============================  ==============  ============  ==============
Global route, wire values        409.0 ps        -76.5 ps      -94.8 ps
Global route, extraction rules   389.2 ps        -66.4 ps      -87.0 ps
Routed layout, extraction        390.8 ps        -65.6 ps      -87.0 ps
===============================  ==============  ============  ==============

The platform's wire values price the long hub tree 18 ps slower than
extraction does, and the short branches of the groups far less so, so every
group that the trial aims comes out late. Taking the extraction rules into
the router's estimates (a tools hook, ``ESTIMATE_RULES_TCL``) put the
estimate within 1.6 ps of extraction. The SDC, pin access and the stage's
repair were ruled out the same way: each gave the same figures.

The rules then showed a second limit. With accurate estimates
``state_macro`` stayed at -69 ps: it hangs at the top of its branch and the
one buffer of the schedule in front of its pins could only move it in steps
that skipped -80 ps. In front of a memory's clock pin a buffer can make the
pin earlier, since it drives the pin's load faster than the clock gate does:

==================  =====================  ==================  ==========================
Trim cell           state_macro (ps)       Trim cell           state_macro (ps)
==================  =====================  ==================  ==========================
none                -105.8                 BUFx2               -73.6
BUFx12f             -114.3                 BUFx4, RVT          -68.2
BUFx6f              -108.9                 BUFx3, RVT          -66.4
BUFx4f              -100.1                 BUFx2, LVT          -60.6
BUFx3               -91.8                  BUFx2, RVT          -39.0
BUFx3, LVT          -82.2
==================  =====================  ==================  ==========================

Fix
---

Run base-2 carries three changes of the tree stage: its estimates follow the
extraction rules, each trimming step takes the cell of the ten above that
lands the group nearest its aim, and a late group loses its own trimming
buffers before it is moved up the tree. The trial routes accept a group or
memory within 6 ps of its aim, and the top balances its hub after each
landing.

Figures
-------

======================================  ==============  ==============
Figure (sign-off, ``--only slack``)     corr_band       naryn_corr
======================================  ==============  ==============
Setup at SS, func                       +44.5 ps        +67.9 ps
Hold at FF                              +5.0 ps         +4.8 ps
======================================  ==============  ==============

Not run: the other sign-off checks, the own checks other than the clock and
memory-gate checks, and detailed routing of the stopped first partition.
